Fourth full pass (route-4)
==========================

The frozen RTL through every stage to GDS with the flow of commits 6e2f2bb
to 1b46d59, on 8 threads. Synthesis changed (array registers named word by
word), so every stage ran again.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, grid, scan swap
     - 406
   * - placement
     - 1,720
   * - DFT
     - 23
   * - clock trees and repair
     - 1,194
   * - global route and mission-mode repair (route-global)
     - 2,706
   * - capture-mode hold repair and detailed route (route)
     - 5,518
   * - extraction, mission-mode ECO, capture-mode ECO, second setup pass
     - 900
   * - ECO routing, first attempt (stopped on DRT-1231)
     - about 1,800
   * - ECO routing, second attempt
     - 903 (third attempt; the second, 1,124 s, stopped on DRT-0206)
   * - fill, views, GDS
     - 223

Changes against route-3
-----------------------

- Synthesis maps every RTL array to registers word by word before Yosys's
  memory passes, which had merged the words of a row-written array into wide
  rows and named each flop after the row and a flattened bit
  (aggregate.entry_cover[0][10]_reg for the RTL's entry_cover[1][2]). Every
  flop now carries its RTL name (0 unnamed, against 7 and 486 misnamed on
  route-3). Synthesis gives 96,117 cells and 26,095.1 um2, macros included.
- The ECO is split into sessions:

  1. mission mode (flow/eco.tcl): port registers whose clock arrives over
     40 ps from the port registers' mean move to a nearby clock leaf of the
     same branch (flow/port_clock.tcl); hold repair; the drivers of pins
     within 10% of the 320 ps slew limit on the routed wires are sized up;
     setup repair by sizing, Vt and pin swaps;
  2. capture mode (flow/eco_capture.tcl): hold repair; the nets on every
     changed cell lose their wires;
  3. mission mode again (flow/eco_setup.tcl): setup repair by sizing, with
     the hold buffers kept as they are;
  4. routing of the changed nets alone (flow/eco_route.tcl), in a session of
     its own, which flow/eco_route.sh repeats with the net of any pin that the
     router finds without access point (DRT-1231).

  Row neighbours keep their wires, and nothing falls back to a full
  reroute.

Results of the flow
-------------------

.. code-block:: text

   after the clock trees (flow estimate, slow corner with derates)
   slow setup WNS 5.0 ps; clk insertion 510.3 ps, skew 86.5 ps (route-3: 134.2)
   after route-global (mission mode, global-route estimates)
   slow setup WNS 2.5 ps; hold WNS 30.6 ps; fast hold WNS 15.0 ps
   route: 3,921 hold buffers in capture mode (route-3: 2,785),
          router violations 0, no overflow (usage 26.5%)

   routed layout extracted, mission mode
   slow setup WNS -46.7 ps, TNS -143.3 ps; hold WNS 23.3 ps; fast hold 4.8 ps
   port registers of clk: 243, none over 40 ps from their mean (438.4 ps)
   mission-mode ECO: 14 pins over 288 ps of slew, 3 drivers sized up, 0 left;
                     11 hold buffers; 44 cells resized (43 Vt), 7 pin swaps;
                     setup +5.6 ps
   capture mode before its ECO: slow hold 19.0 ps, fast hold -19.0 ps
                     (694 endpoints); 740 cells added and 47 resized in all
   mission mode after it: slow setup -46.5 ps
   second setup pass: 26 cells resized (24 Vt), 11 pin swaps: +5.6 ps
   ECO routing of 1,640 nets:
     attempt 1 stopped on DRT-1231 (mbist.bank[0].collar.word[27]_reg/SE)
     attempt 2 stopped on DRT-0206 (net _086934_ broken after the third pass)
     attempt 3 (both nets unrouted as well): 0 violations, 903 s

   stage final (flow estimate, both corners in one session)
   instances 293604, cells 149369 without fill, fill cells 144224
   cell area 19795.8 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 64.8%
   slow setup WNS 5.8 ps; hold WNS 25.3 ps
   fast setup WNS 340.6 ps; hold WNS 8.1 ps
   clk: insertion 491.6 ps, skew 84.8 ps (flow estimate with derates)
   router violations 0

How the ECO ran: the first attempt ran from the Makefile. The second
attempt stopped in eco_route.tcl itself, which looked the pin up without the
escapes that the database's names carry; that lookup and the handling of
DRT-0206 were fixed (commits c80ac1f and 02537e4), and attempts 2 and 3, the
fill stage and the GDS stream then ran outside make, one session each, with
the same scripts on the same databases, since a new Makefile run would have
repeated the whole ECO stage. A rebuild from the committed files runs all of it from
make.

Trial of the new ECO on route-3's routed database
--------------------------------------------------

The ECO sessions ran on a copy of route-3's routed database and extraction
before this pass. Sign-off ran with ``--only`` on the results (signoff-r3b
and signoff-r3b2); these runs are trials, not sign-off runs.

.. code-block:: text

   mission mode: 12 pins over 288 ps of slew, 2 drivers sized up, 0 left;
                 52 hold buffers, 30 cells resized, setup -63.9 -> +8.6 ps
   capture mode: 105 hold buffers, fast hold -19.8 ps before
   routing of the 921 changed nets: 1 attempt, 0 violations, 1,555 s
   signoff-r3b (--only slack,electrical,clocks):
     electrical PASS (route-3: 6 pins over 320 ps)
     slack: capture hold passes at every corner (route-3: -13.6 ps);
            setup func and mbist SS -5.1 ps, weight.issue_pair[1] to
            weight.s0_x[0][2], behind two capture-mode hold buffers
     clocks: port skew 71.1 ps at SS against 58.8 (chain 7's last flop)

   with the second mission-mode setup pass:
   after capture-mode repair, mission mode: slow setup WNS -11.4 ps
   after setup repair (1 Vt swap): +8.8 ps, fast hold 2.1 ps
   routing of 926 nets: 1 attempt, 0 violations, 1,853 s
   signoff-r3b2 (--only slack,electrical,clocks):
     slack PASS (84 of 84; setup +6.1 ps, hold +6.0 ps)
     electrical PASS
     clocks: port skew as above (the port-register move was not in this trial)

The port-register move was then tried on the same database up to the
second setup pass (no routing): the tail of scan chain 7,
front.lane_a[5].lane.row_sum[1], which drives scan_out[7], sat +83.1 ps from
the mean of the 244 port registers (flow estimate, slow corner) on
clknet_leaf_4_test_clock1_regs and moved to clknet_leaf_9_test_clock1_regs,
whose registers sit at +9.2 ps. loader.ready stays at -49.0 ps (no nearer
leaf within 30 um; sign-off put it at -39.3 ps, within the limit).

A session that routes the unrouted nets of a repaired database leaves every
net on placement estimates: the second setup pass then read +51.8 ps of
setup and -32.8 ps of hold, found no setup to repair, and would have passed
a miss. It now reads the extraction again after its global route.
get_fanin crashed on this design (signal 11 in findFaninPins), and
find_timing_paths over all ports ran for over 40 minutes, so the port
registers are found by tracing the netlist from the ports.

Sign-off (signoff-4, one full ``signoff run --record`` on 9 cores, 2,116 s)
--------------------------------------------------------------------------

.. code-block:: text

   SIGNOFF FAIL nlm (not signed off): 21 passed; failed: rtl, routing, lvs,
   parasitics, slack, electrical, record; open: clocks
   PASS  lock, size, bench, structure, design, placement, coverage, grid,
         equiv, crossings, power, corners, macros, gatesim, ir, drc, mutants,
         exceptions, constrained, sdc, goals
   N/A   frozen, rebuilt, antenna, levels, faults
   rtl, slack, electrical, record: every item passes; each fails only on its
         pending row from route-3, which no longer applies (rows removed)
   FAIL  lvs, routing: 10 of 142,063 nets open, e.g. net13807 (_153854_/B1
         on M1 does not reach gain13808/Y); none of the 8 named is among the
         1,640 nets that the ECO rerouted, and the router ended with 0
         violations
   FAIL  parasitics: the same 10 nets have no or partial parasitics
   OPEN  clocks: port skew passes (route-3: 65.9 ps against 58.8); clock-pin
         slew at TT 106.8 ps against 60 on 37 of 16,968 pins, worst
         front.lane_a[2].lane.folded[56]_reg/CLK on clknet_2_0_0_test_clock0_regs,
         a level-2 net of group 0's tree that also drives registers
   slack: setup func SS +4.1 ps (m_axis_tready to out.pin_data[38]),
          hold func FF +8.1 ps, capture FF +5.2 ps, shift FF +8.1 ps
   ir: VDD 2.35% at macro L1, VSS 2.06% at macro L0 (limit 2.4%), 100% of
       455,245 pins annotated; power 71.87 mW (workload, func, SS)
   figures (written to runs/signoff.csv): setup_slack_ns=0.004074
       hold_slack_ns=0.005213 cell_area_um2=19571 power_mw=71.866
       wire_length_um=9.7775e+05 synth_cells=96106

Own scripts on route-4 (run from make on the final layout)
----------------------------------------------------------

.. code-block:: text

   check-reset-rtl         PASS  0 of 63 control registers unknown
   check-reset-netlist     FAIL  scan_out unknown after reset; 0 of 157
                                 control registers unknown
   check-clock-tree        FAIL  clk SS: insertion 372.4 ps (350), skew
                                 114.0 ps (80), latest
                                 front.window.frame[2].pair[1].even_staging[13],
                                 earliest mbist.bank[7].collar.bist_select;
                                 clk FF 210.2 / 63.8 ps pass; scan groups at
                                 SS 267.8 to 328.5 ps, skew 12.4 to 35.1 ps pass
   check-slvt              PASS  0.00% of 141,649 instances
   check-start-chains      PASS  52.83% starting utilization, 16 chains of
                                 1,055 to 1,056 flops
   check-shift-exceptions  PASS  16,889 SE pins and 126 clock-gate SE pins at
                                 1, 11 macro chip enables at 0
   scan-sim                PASS  50,301 bits checked through every chain
   check-ir-shift          PASS  VDD 1.02%, VSS 0.90% (limit 3%)
   check-ir-func           maps  VDD 2.22%, VSS 1.91% (the limit is judged by
                                 the sign-off ir check)

The IR maps are runs/images/route4_ir_func_VDD.png, route4_ir_func_VSS.png,
route4_ir_shift_VDD.png and route4_ir_shift_VSS.png. The scan chains
(doc/scan_chains.txt) are regenerated from this final database.

``make signoff`` was not run as one target here: the sign-off command and
the own scripts ran side by side from their own make targets on the final
database, and ``make handoff`` was not run on route-4.

Open after route-4
------------------

- The 10 open nets: reroute them as broken nets in the ECO route and find
  why the incremental route leaves untouched nets open without a violation.
- The 37 clock pins over 60 ps at TT on a level-2 tree net.
- The clk tree at SS: insertion 372.4 ps and skew 114.0 ps (route-3 342.1 ps
  and 114.0 ps), with the four group trees balanced to each other.
- scan_out unknown after reset in the netlist reset simulation.
