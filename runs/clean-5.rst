Release 1.3 from a clean checkout (clean-5)
===========================================

Run clean-5 is ``make signoff THREADS=14`` of commit ea2909c in a fresh clone
with an empty build folder. It is release 1.3's build. It started at 04:41 UTC
and had finished the stages through the global routes when the session that
started it ended, in the route stage. The same command in a clone of the same
commit, with ``build/`` on the same folder, resumed it at 07:13 UTC: the route
stage started over, and every later stage, the sign-off command and the own
scripts ran in that second part. Sign-off gave **SIGNOFF PASS** with 28
checks, the lock included.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-5 (s)
     - clean-3 (s)
   * - synthesis
     - 305
     - 238
   * - floorplan, power grid, scan swap
     - 22, 136, 19
     - 15, 107, 18
   * - placement with the spare cells, and its pictures
     - 1,774 and 95
     - 1,271 and 67
   * - DFT
     - 42
     - 32
   * - clock tree
     - 428
     - 275
   * - global route and mission-mode repair
     - 2,417
     - 1,792
   * - route (capture-mode hold repair, legalization, last global route,
       detailed route)
     - 6,466
     - 4,762
   * - ECO (extraction 89, repair 290, capture 347, setup 171, route 1,228)
     - 2,125
     - 1,568
   * - touch-up (extraction 77, func 158, capture 310, route 1,085)
     - 1,630
     - 1,467
   * - final stage and GDS
     - 294 and 19
     - 202

The stages add up to 15,772 s (4 h 23 min). The first part ran 2 h 12 min up
to the stop, of which about 45 min were a route stage that the resume started
over, and the second part ran from 07:13 to 11:23 UTC, with sign-off and the
own scripts. The sign-off command ran from 10:12 to 10:56 beside the own
scripts, which ended at 11:23 with ``make signoff: every step passed``. A run
without the stop would take about 5 h 37 min, over the five hours planned. The route stage is the largest part: its capture-mode hold
repair ran single-threaded for about 63 minutes (2,287 endpoints, 2,110
buffers) and detailed routing for about 40 minutes.

Placement took longer than in clean-3 because a route-stage trial of run
spares-1 shared the machine with it. The first part's figures equal those of
run spares-1 through the global routes (runs/spares-1.rst).

Layout stages
-------------

.. code-block:: text

   stage global_route_repaired
   instances 111385, cells 111374 without fill, fill cells 0
   slow setup WNS 15.0 ps, TNS 0.0 ps; hold WNS 29.1 ps, TNS 0.0 ps
   fast setup WNS 328.0 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
   stage global_route_capture
   instances 116888, cells 116877 without fill, fill cells 0
   fast setup WNS 603.3 ps, TNS 0.0 ps; hold WNS 2.7 ps, TNS 0.0 ps
   stage route
   fast setup WNS 603.3 ps, TNS 0.0 ps; hold WNS 1.5 ps, TNS 0.0 ps
   router violations 0
   global route usage 22.94%, overflow H/V/total 0/0/0

   before repair, routed layout extracted, mission mode
   slow setup WNS -35.9 ps, TNS -57.2 ps; hold WNS 26.6 ps, TNS 0.0 ps
   fast setup WNS 325.4 ps, TNS 0.0 ps; hold WNS -9.8 ps, TNS -305.2 ps
   slew: 652 pins over 288 ps, 54 drivers sized up, 0 pins over after
   capture mode, fast hold WNS -10.8 ps
   cells added 722, resized 59, removed 0
   after capture-mode repair, mission mode
   slow setup WNS 15.1 ps, hold WNS 27.5 ps
   fast setup WNS 335.1 ps, hold WNS 7.6 ps
   touch-up on the ECO's routed layout, extracted
   before: capture mode: slow setup WNS 498.3 ps, slow hold WNS 27.5 ps, fast hold WNS -1.2 ps
   after hold repair: capture mode: slow setup WNS 498.3 ps, slow hold WNS 32.7 ps, fast hold WNS 12.0 ps
   router violations 0
   stage final
   instances 274404, cells 118523 without fill, fill cells 155870
   cell area 16528.3 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 58.3%
   slow setup WNS 14.1 ps, TNS 0.0 ps; hold WNS 32.7 ps, TNS 0.0 ps
   fast setup WNS 337.9 ps, TNS 0.0 ps; hold WNS 8.9 ps, TNS 0.0 ps

The route stage's capture-mode repair reached its 10 ps margin, so no D pin
was left for the named buffers, and legalization, the last global route with
the trunks' rule and detailed routing left +1.5 ps at FF, within the stage's
0 ps end margin (specification, Repair margins). The ECO and the touch-up
repaired capture hold on the extracted layout to 12.0 ps in the flow's own
timing.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 507 s
   PASS  slack        84 of 84 items passed, 1164 s
   PASS  ir           2 of 2 items passed, 1945 s
   PASS  gatesim      24 of 24 items passed, 1976 s
   PASS  mutants      2 of 2 items passed, 2584 s
   PASS  rtl          7 of 7 items passed, 2717 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (x-bounding-2)
     - Release 1.3 (clean-5)
   * - setup func and mbist, SS / TT / FF
     - +21.7 / +225.0 / +334.1 ps
     - +14.1 / +244.0 / +348.0 ps
   * - setup shift and capture, SS / TT / FF
     - +504.2 / +601.4 / +653.3 ps
     - +497.7 / +595.6 / +648.5 ps
   * - hold func, mbist and shift, SS / TT / FF
     - +32.0 / +18.9 / +12.0 ps
     - +32.7 / +19.1 / +11.6 ps
   * - hold capture, SS / TT / FF
     - +32.0 / +18.9 / +8.9 ps
     - +32.7 / +19.1 / +5.7 ps
   * - power, clock, macros
     - 71.94, 6.80, 49.91 mW
     - 71.81, 6.56, 49.92 mW
   * - IR drop, sign-off; own maps VDD / VSS
     - 1.94%; 1.82% / 1.47%
     - 1.94%; 1.82% / 1.47%
   * - shift IR drop, VDD / VSS
     - 0.84% / 0.73%
     - 0.83% / 0.73%
   * - cell area, sign-off (flow)
     - 16,056 um2 (16,281)
     - 16,303 um2 (16,528), spares 245 um2
   * - cells without fill, fill cells
     - 115,395, 155,616
     - 118,523, 155,870
   * - clk insertion, skew (SS, derated)
     - 330.3 ps, 49.8 ps
     - 349.1 ps, 66.5 ps
   * - scan groups insertion, skew
     - 314.5 to 327.8 ps, 36.5 to 46.9 ps
     - 311.3 to 346.4 ps, 31.3 to 42.6 ps
   * - wire length
     - 839,490 um
     - 851,033 um

The clock insertion grew at the clock-tree stage. There the estimate put
group 2's mean latency at 373.0 ps (release 1.1: 363.3 ps), so the balancing
step found group 0 10.9 ps early and added one root delay buffer
(``clock_delay0_1``, 15.1 ps), which left group 0 4.2 ps late at that stage.
On the routed layout group 2 is no longer the latest, and group 0's sinks
arrive 18.1 ps later on average than on release 1.1's final layout (clean-3b,
whose clock tree release 1.2 kept; group 1 9.8 ps, group 2
3.9 ps, group 3 0.2 ps), which gives 349.1 ps against the limit of 350 ps. The
same buffer is in the worst capture-mode hold path, from
``mbist.bank[0].collar.bist_select_reg`` on ``scan_clk1`` to
``A0.macro/ce_in`` on ``scan_clk0``, at +5.7 ps against the goal's 5 ps. The
touch-up's own timing read 12.0 ps for capture hold at FF after its repair,
with placement estimates on the nets it had changed. A session of its own on
the final layout, at FF with the capture constraints, reads +5.7252 ps on that
path both with the flow's extraction (``final/nlm_fast.spef``) and with
sign-off's, and the same with both corners loaded, so the 6.3 ps (3.1 ps in
release 1.2) are lost when the touch-up's changes are routed.
Balancing against the routed latencies, or a threshold above one buffer's
delay, would remove the buffer; neither is in the release commit.

The worst setup path, ``loader.remaining[2]_reg`` in group 2 to
``loader.ready_reg`` in group 0, gains from that buffer, but it carries three
hold buffers (``hold21419``, ``hold20036``, ``hold16316``) of 87 ps in all.
Which repair added them was not traced.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make scan-chains``, ``check-start-chains``
     - 16 chains of 1,055 and 1,056 flops, 16,889 scan flops, 270 registers
       outside the chains; start utilization 53.15%
   * - ``make scan-sim``
     - PASS, 51,481 bits checked, 0 captured bits unknown (825 s)
   * - ``make scan-x``, ``scan-x-bad``
     - PASS, 0 / 0 / 0 unknown after zeros, ones and random bits (1,490 s); the bad case with the hold opened fails with 748, 1,596 and 2,260
   * - ``check-reset-rtl``, ``check-reset-netlist``
     - PASS, 0 of 157 control registers unknown on the netlist
   * - ``check-clock-tree``
     - PASS; clk 349.1 ps and 66.5 ps at SS, 241.9 ps and 46.7 ps at FF
   * - ``check-slvt``
     - PASS, 1.73% of 110,803 instances
   * - ``check-ir-func``, ``check-ir-shift``
     - maps written, VDD 1.82%, VSS 1.47%; shift PASS, 0.83% and 0.73%
   * - ``check-shift-exceptions``
     - PASS
   * - ``make mbist-sim``
     - PASS, 23 cases (994 s)
   * - ``make scan-exit``, ``scan-exit-bad``
     - PASS on the RTL and the final netlist (189 s); the bad case fails
   * - ``make check-spares``, ``check-spares-bad``
     - PASS, 191 clusters of 12 types, no rule broken, worst distance 16.12 um (AOI21x1) to 16.50 um (NAND2x1) against 24 um; the bad case with five clusters removed fails
   * - ``make handoff``, ``check-views``
     - PASS, views written; 311 signal pins match the block, Liberty arcs within 0.37 ps at SS and FF

The exit simulation of ea2909c has the sequence and no-reset parts only. The
stale and random parts came later (review cases V9 and V10), and ran on the
final netlist after the run: PASS, stale part 84 s (the case without the tap_tck cycles shows the hazard, MBIST_STATUS 0001), random part 437 s with seed 1056, 456 s in all.

Pictures from this run's final database: runs/images/clean5_layout.png,
clean5_clock.png (clock nets), clean5_spares.png (the spare cells marked in
green over the placed cells, ``make spare-image``), layout_small.png, and the
IR maps clean5_ir_func_VDD.png, clean5_ir_func_VSS.png,
clean5_ir_shift_VDD.png and clean5_ir_shift_VSS.png.
