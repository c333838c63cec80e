Third full pass (route-3)
=========================

The frozen RTL through every stage to GDS with the flow of commits 727c7eb
to 27b4eb6, on 8 threads. Synthesis changed (flop naming), so every stage
ran again.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, grid, scan swap
     - 300
   * - placement
     - 1,487
   * - DFT
     - 27
   * - clock trees and repair
     - 1,175
   * - global route and mission-mode repair (route-global)
     - 2,336
   * - capture-mode hold repair and detailed route (route)
     - 5,174
   * - extraction and mission-mode ECO
     - 290
   * - capture-mode ECO and rerouting
     - about 5,400
   * - fill, views, GDS
     - 238

Changes against route-2
-----------------------

- Synthesis legalizes the flops to the kit's types before naming them after
  their register bits, so that dfflibmap maps each one in place. 7 flops stay
  unnamed, against 486 on route-2, whose cones the rtl check could not match.
  The synthesized area is 26,115 um2 (26,062 on route-2).
- The repair constraints lower every stream and scan port's minimum delay by
  the 50 ps that the tester's scan clock skew takes from port hold paths in
  capture mode.
- Routing runs in two sessions: repair in mission mode on the global routes,
  then hold repair in capture mode and detailed routing. Capture's port delays
  name other reference pins than mission mode's, which OpenSTA cannot replace
  in one session.
- The ECO repairs on the extracted parasitics with the routed wires in place,
  first in mission mode, then hold in capture mode, then slews with a 10%
  margin, and routes the changes again.
- The small SRAMs (L0, L1) get M5 straps of their own at 1.08 um, where the
  core straps cross their M4 supply pins only two or three times.

Results of the flow
-------------------

.. code-block:: text

   after route-global (mission mode, global-route estimates)
   slow setup WNS 10.0 ps; hold WNS 21.0 ps
   fast setup WNS 366.3 ps; hold WNS 15.0 ps
   route: 2,785 hold buffers in capture mode, router violations 0, no overflow

   routed layout extracted, mission mode
   slow setup WNS -63.9 ps, TNS -82.2 ps (2 endpoints); hold WNS 17.8 ps
   fast hold WNS -7.2 ps
   mission-mode ECO: 52 hold buffers, 30 cells resized, setup +8.6 ps
   capture mode before its ECO: slow hold 6.0 ps, fast hold -19.8 ps
   capture-mode ECO: 426 cells added, 29 resized in all

   stage final (flow estimate, both corners in one session)
   instances 292922, cells 148331 without fill, fill cells 144580
   cell area 19716.6 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 64.6%
   slow setup WNS -17.7 ps, TNS -17.7 ps; hold WNS 20.2 ps
   fast setup WNS 342.2 ps; hold WNS -1.0 ps, TNS -1.0 ps
   router violations 247

The -63.9 ps setup miss after routing is on aggregate.row_number[1] to
aggregate.c_release[0], where the capture-mode hold repair had put six
buffers on a path that capture no longer needed (49 ps of hold slack there
after extraction).

The capture-mode ECO rerouted the 3,256 nets of its changed cells and their
row neighbours, and the router stopped on a pin without access point on an
untouched register (DRT-1231), as it had on a trial on route-2. The fallback
destroyed every signal wire and routed the design again in the same session,
and that route ended with 247 violations (82 end-of-line keep-out, 68 shorts,
34 spacing), and the new wires cost 17.7 ps of setup at SS. This layout is
therefore not clean. The next pass needs either an ECO route that does not
stop (the router run in a session of its own from the repaired database) or
a capture-mode repair at global route that leaves the routed layout little
to mend.

The ECO stage's flow crashed three times on the way (signal 11 in the global
router during rebuffering, buffer removal and cell swaps on a routed database
without global routes, and RSZ-0074 with them). The order that works is in
flow/eco.tcl: hold first, then a global route, then setup by sizing, Vt and
pin swaps alone.

Sign-off (signoff-3, one full ``signoff run`` on 11 cores, 2,160 s)
-------------------------------------------------------------------

.. code-block:: text

   SIGNOFF FAIL nlm (not signed off): 23 passed; failed: ir, clocks;
   open: rtl, slack, electrical, record
   PASS  lock, size, bench, structure, design, placement, grid, coverage, equiv,
         crossings, lvs, macros, gatesim, power, mutants, parasitics, corners,
         drc, exceptions, constrained, sdc, routing, goals
   N/A   frozen, rebuilt, antenna, levels, faults
   FAIL  ir: both rails pass (VDD 2.35% at macro L1, VSS 2.07%); only the
         pending row, which no longer applies, failed
   FAIL  clocks: clk port skew 65.9 ps (SS) and 58.9 ps (TT) against 58.8 ps,
         one of 244 port registers (front.lane_a[5].lane.row_sum[1])
   OPEN  slack: setup func and mbist SS -17.7 ps (1 endpoint), hold capture
         FF -13.6 ps (53 endpoints); shift passes at both corners
   OPEN  electrical: 6 pins over 320 ps at SS (worst 355 ps)
   OPEN  rtl: 2,423 registers and 1,174 macro inputs differ
   figures: power_mw=71.818 setup_slack_ns=-0.017687 hold_slack_ns=-0.01364
            cell_area_um2=19492 wire_length_um=9.6092e+05

The sign-off drc and routing checks pass although the flow's router
reported 247 violations at the end of the ECO route. The rtl miss is not
the flop naming: synthesis names the registers of unpacked arrays with a
flattened bit index (aggregate.entry_cover[0][10]_reg holds the RTL's
entry_cover[1][2]), so 486 netlist flops and 631 RTL registers find no
partner.

Own scripts on the final layout:

.. code-block:: text

   scan-sim          PASS, 49,228 bits checked, 441 s
   check-ir-shift    PASS, VDD 1.01% at macro L1, VSS 0.90% at macro L0 (limit
                     3%), 453,725 pins annotated from the shift simulation
   check-clock-tree  func SS: insertion 342.1 ps (pass), skew 114.0 ps (fail,
                     at most 80); func FF 194.2 ps and 67.1 ps; every scan
                     group passes at both corners

The shift IR maps are images/route3_ir_shift_VDD.png and
images/route3_ir_shift_VSS.png. Not run on this layout: the functional IR
map (``make workload-vcd check-ir-func``), check-slvt, check-start-chains,
check-shift-exceptions and the reset simulation of the final netlist.
