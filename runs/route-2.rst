Second full pass (route-2)
==========================

The frozen RTL (f3ddcfb) through every stage to GDS with the flow of commit
45ce41b, on 8 threads. The placement is that of the same inputs from an
earlier run of the chain. Each stage's input stamp matches the files of that
commit.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, grid, scan swap
     - 305
   * - placement
     - 1,232
   * - DFT
     - 25
   * - clock trees and repair
     - 1,046
   * - global route, repair, detailed route
     - 4,651
   * - extraction and ECO
     - 3,427
   * - fill, views, GDS
     - 237

Changes against route-1
-----------------------

- Repair runs on the global routes before detailed routing. The routed,
  extracted layout then met setup by 13.7 ps (SS) and hold by 22.4 ps (SS),
  and missed hold at FF by 8.2 ps.
- Clock buffers at the clock ports, stream port registers in the scan group at
  their port's edge, and far clock sinks split off their leaf buffer.
- ``repair_design`` after the clock trees, which cleared the clock-gate enable
  slews of 392 ps at that stage.
- The shift SDC bounds the scan flops' D inputs by one shift period without
  hold check (review finding R8), and ``make check-shift-exceptions`` proves
  that every SE pin is 1 and every macro chip enable 0 in shift.

Results
-------

.. code-block:: text

   stage final (flow estimate, both corners in one session)
   instances 290492, cells 145481 without fill, fill cells 145000
   cell area 19498.3 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 64.2%
   slow setup WNS 11.0 ps, TNS 0.0 ps; hold WNS 17.8 ps, TNS 0.0 ps
   fast setup WNS 386.5 ps, TNS 0.0 ps; hold WNS -9.1 ps, TNS -85.8 ps
   router violations 0

The ECO added 2,663 hold buffers with a 10 ps margin and routed the whole
design again, and still left -9.1 ps at FF. The repair sees the estimates of
new global routes, not the extracted wires, so its margin did not carry over.

Sign-off checks run on this layout, in separate ``--only`` runs (signoff-2):

.. code-block:: text

   PASS  equiv, size, corners, clocks (clock-pin slew 50.6 ps at TT against 60,
         port skew within limits in every mode), sdc, constrained, exceptions,
         parasitics
   figures: setup_slack_ns=0.010961 hold_slack_ns=-0.061145 clock_latency_ns=0.430
            clock_skew_ns=0.107 port_skew_ns=0.060 clock_slew_ps=50.606
   PASS  power (71.77 mW; failed only on a pending row that no longer applies)
   OPEN  slack: setup passes in every mode and corner. Hold misses:
         func/mbist FF -14.3 ps (94 endpoints, s_axis_tdata to loader.beat_data),
         shift FF -4.6 ps (5 SI endpoints), capture FF -61.1 ps (1,386 endpoints)
   OPEN  electrical: 18 pins over 320 ps slew at SS (worst 343 ps)
   OPEN  ir: 2.65% (VDD) and 2.73% (VSS) against 2.4%, at macro L0
   OPEN  structure: zero output bits and ignored inputs had no [[allow]] entry;
         with the entries added, structure passes (signoff-2 rerun)
   OPEN  rtl: 2,424 of 16,516 registers and 1,174 macro inputs differ in next state
   OPEN  crossings: the entries named registers without their _reg suffix;
         with the names fixed, crossings passes (signoff-2 rerun)

The capture hold misses come from the +/-25 ps skew between scan clocks, which
the flow's repair SDC does not contain. The next pass repairs hold with that
skew and reads the extracted parasitics in the ECO.

Own scripts on the final layout:

.. code-block:: text

   check-clock-tree  func SS: insertion 339.3 ps (pass), skew 92.9 ps (fail, at most 80)
                     func FF: 191.6 ps, 54.1 ps; shift SS and FF: every group passes
   check-shift-exceptions  PASS (16,896 scan flop SE and 125 clock-gate SE at 1,
                     11 macro chip enables at 0)
   check-slvt        PASS, 0.00% of 137,761 instances
   check-start-chains  PASS, 52.76% starting utilization, 16 chains of 1,056
   scan-sim          PASS on the final netlist, 49,892 bits checked, 363 s
   check-ir-shift    PASS with the shift simulation's activity and the bump feed
                     points: VDD 1.10%, VSS 1.13% (limit 3%), worst at macro L0

The shift IR maps are images/route2_ir_shift_VDD.png and
images/route2_ir_shift_VSS.png. The functional IR map was not drawn, since the
gate-level workload activity that ``make check-ir-func`` reads was not written
for this layout.

Later runs on this layout (signoff-2, ``--only`` runs of their own):

.. code-block:: text

   PASS  placement, grid, macros, lvs (traced to the cells' pins; the kit has
         no LVS deck), routing (948 s), drc (1,729 s)
   N/A   antenna (the kit has no antenna rules)
   PASS  gatesim: every bench run passes on the synthesized and the final
         netlist from three random starts and from all ones

``make workload-vcd check-ir-func`` with the gate-level workload activity
(1,000 cycles of tile output, 446,914 pins annotated) gave 2.52% (VDD) and
2.58% (VSS), both at macro L0, which agrees with the sign-off ir check.

Correction: the shift simulation dumped only the top level of the flat
netlist, so the shift IR run above annotated the 311 port pins alone and its
1.10% and 1.13% do not rest on the shift activity. The dump now reaches every
cell pin.

Not run on this layout: mutants and the full ``signoff run``.
