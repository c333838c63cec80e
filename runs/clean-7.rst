Release 1.4 from a clean checkout (clean-7)
===========================================

Run clean-7 is ``make signoff THREADS=14`` in a fresh clone with an empty
build folder (``/var/cache/nlm-rel14``), release 1.4's build. It started at
01:39 UTC on the 28th with commit 1dd57b1. Its clock-tree stage stopped with
EST-0104 (below), and the same command with commit 0501245, which changes
only ``flow/clock_slew.tcl`` and the call in ``flow/cts.tcl``, resumed it in
the same clone and build folder at 02:57 UTC. Make kept synthesis to DFT,
whose inputs are the same in both commits, and ran the clock-tree stage
again. Two earlier starts of the day, with commits bab4308 and ee4a070, were
stopped in synthesis and placement when the RTL and the scan-exit bench
changed.

It was stopped by hand at 06:03 UTC at the start of the touch-up and resumed
there at 06:55 UTC with the same command and commit. It ended at 09:44 UTC
with ``SIGNOFF PASS nlm: 27 passed`` and ``make signoff: every step passed``
(section Sign-off). Pictures from its final database:
runs/images/clean7_layout.png, clean7_clock.png, clean7_spares.png and the
four IR maps clean7_ir_func_VDD.png, clean7_ir_func_VSS.png,
clean7_ir_shift_VDD.png and clean7_ir_shift_VSS.png (``make final-image
spare-image`` and the own IR checks).

Stage times
-----------

The machine ran other work beside the first stages: gate-level workload and
MBIST simulations of the synthesized netlist, Verilator builds and the CI
flow of a check in development, up to about 8 cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-7 (s)
     - clean-5 (s)
   * - synthesis
     - 461
     - 305
   * - floorplan, power grid (with its two supply checks), scan swap
     - 29, 5 + 98 + 88, 7
     - 22, 136, 19
   * - placement with the spare cells, and its pictures
     - 2,058 and 82
     - 1,774 and 95
   * - DFT
     - 39
     - 42
   * - clock tree (after the resume)
     - 1,199
     - 428
   * - global route and mission-mode repair
     - 1,373
     - 2,417
   * - route (capture-mode hold repair 250 s, legalization, last global
       route, detailed route)
     - 4,970
     - 6,466
   * - ECO (extraction 149, repair 403, capture 438, setup 407, route 1,636)
     - 3,033
     - 2,125
   * - touch-up (three rounds: timing 667, 746, 601; routing 1,926, 1,722)
     - 5,662
     - 1,630
   * - final stage and GDS
     - 320 and 19
     - 294 and 19
   * - sign-off command beside the own scripts
     - about 4,020
     - about 2,700

Clock-tree stage
----------------

The first clock-tree stage stopped in the clock-pin slew repair, which had two
nets to split (report ``cts_clock.rpt`` of the second run):

.. code-block:: text

   port registers of clk: 243, mean clock arrival 314.2 ps
     loader.ready_reg: +56.5 ps from the mean, no leaf within 30 um is nearer
   clock pins: worst slew 124.1 ps at the slow corner; 2 nets with pins over 60 ps
     clock_leaf0_116_0_out: 4 pins over, 14 clock pins in 5 clusters, copies of the driver beside it
     clknet_3_6__leaf_tap_tck: 1 pins over, 1 clock pins in 1 clusters, buffers below the driver

The copies of a leaf driver are made with odb edits, and the ``insert_buffer``
for the next net then stopped with ``[ERROR EST-0104] inconsistent parasitics
state``. In a session on the DFT database, odb edits followed by
``insert_buffer`` gave the same error, and an ``estimate_parasitics
-placement`` between them let it through; commit 0501245 estimates the wires
after each net. The balancing then swapped group 1's last trunk buffer to a
``BUFx6f`` (+3.2 ps) and left group 0 7.6 ps behind the latest mean, since
every change to group 0 moved its latest sink, ``loader.ready_reg``, past the
latest sink of all:

.. code-block:: text

   before: group means 319.8 322.2 327.4 322.6 ps, latest sink 370.7 ps, tolerance 5.0 ps
   group 0: 7.6 ps behind the latest group's mean, no further change fits
   group 1: clock_trunk1_2 to BUFx6f adds 3.2 ps, mean 325.4 ps, latest 337.8 ps, load slew 53.5 ps
   after: group means 319.8 325.4 327.4 322.6 ps, spread 7.6 ps, latest sink 370.7 ps, 1 changes

``make check-clock-tree-cts`` (SS derated, from the port buffer's input):

.. code-block:: text

   derated: latest 324.2 ps at loader.ready_reg/CLK, earliest 274.3 ps at L0.macro/clk
   group 0: 4225 sinks, mean 294.5 ps derated
   group 1: 4225 sinks, mean 299.9 ps derated
   group 2: 4228 sinks, mean 295.0 ps derated
   group 3: 4226 sinks, mean 297.0 ps derated
   PASS clk_insertion: 324.2 ps derated at loader.ready_reg/CLK, at most 350 ps (nominal 308.7 ps)
   PASS clk_skew: 49.9 ps derated, at most 80 ps (nominal 47.5 ps)
   FF: clk 228.8 ps, skew 39.6 ps

Trial balance-1 read 312.9 ps on release 1.3's placement, with its latest sink
in the window staging. Here the latest sink is the ``s_axis_tready`` pin
register, 29.7 ps after group 0's mean.

Global route
------------

.. code-block:: text

   stage global_route
   slow setup WNS -32.5 ps, TNS -311.6 ps; hold WNS 6.8 ps, TNS 0.0 ps
   fast setup WNS 366.1 ps, TNS 0.0 ps; hold WNS -10.7 ps, TNS -11.6 ps
   clk: 16904 sinks, insertion delay 388.8 ps, skew 51.3 ps (slow corner, with derates)
   power recovery: 7810 pins of 187 nets over 288 ps of slew after it, 184 cells given back their size, 10 pins over after that, 6 buffers added by repair
   stage global_route_repaired
   instances 111299, cells 111288 without fill, fill cells 0
   cell area 16004.1 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 57.2%
   slow setup WNS 16.0 ps, TNS 0.0 ps; hold WNS 29.4 ps, TNS 0.0 ps
   fast setup WNS 355.1 ps, TNS 0.0 ps; hold WNS 6.2 ps, TNS 0.0 ps

The worst setup paths before repair run from ``aggregate.pr_valid[0]_reg`` to
the accumulators of aggregation. On the final global routes of the stage, after
legalization (``mission_setup.rpt``), three endpoints read -3.6, -2.6 and
-0.5 ps, all row sums of the SAD lanes, and ``loader.ready_reg/D``, release
1.3's worst endpoint, which the first RTL change touches, has +57.3 ps (its
clock arrives 29.7 ps after group 0's mean).

The chain check of CI (``make check-chains``) passes on this run's DFT
database and on its global-route database: 16 chains of 1,055 or 1,056
flops, four in each group by the scan clock at each flop, all 16,890 scan
flops in exactly one chain.

Route stage
-----------

The capture-mode hold endpoints by launch and capture group, before the
repair (``route_hold_crossings.rpt``), at FF:

.. code-block:: text

   group mean clock arrivals at FF, early: 196.8 185.4 188.9 191.0 ps
   2568 endpoints under 10.0 ps of hold at FF
   launch     capture       under  violating   worst ps   latency ps
   scan_clk0  scan_clk1        69         39      -27.6        -11.4
   scan_clk1  scan_clk0      1147       1004      -55.3         11.4
   scan_clk1  scan_clk2       669        529      -41.3          3.5
   scan_clk2  scan_clk1       203        101      -26.3         -3.5
   scan_clk2  scan_clk3       260        205      -42.4          2.1
   scan_clk3  scan_clk2        64         55      -38.5         -2.1

No endpoint within one group violates. The repair took 250 s:

.. code-block:: text

   capture-mode hold repair on the global routes: 250 s
   after hold repair on the global routes, capture mode, with 30 buffers at pins under the margin, 2 pins held back for mission setup: {aggregate.read_base[5]_reg/D} loader.ready_reg/D
   stage global_route_capture
   slow setup WNS 429.0 ps, TNS 0.0 ps; hold WNS 30.5 ps, TNS 0.0 ps
   fast setup WNS 598.1 ps, TNS 0.0 ps; hold WNS -8.0 ps, TNS -116.6 ps

Detailed routing took most of the stage's 4,970 s (0th iteration 41,313
violations, then 6,606, 5,439 and down to 0 in the stubborn-tile
iterations):

.. code-block:: text

   stage route
   instances 117939, cells 117928 without fill, fill cells 0
   cell area 16496.5 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 58.2%
   slow setup WNS 429.0 ps, TNS 0.0 ps; hold WNS 30.7 ps, TNS 0.0 ps
   fast setup WNS 598.1 ps, TNS 0.0 ps; hold WNS -9.1 ps, TNS -58.4 ps
   router violations 0
   global route usage 23.04%, overflow H/V/total 0/0/0

ECO
---

Extraction took 149 s. On the extracted wires, before any repair, the ECO's
balancing took the groups' means from a spread of 17.2 ps to 5.1 ps with four
swaps (``eco_balance.rpt``, from the port with its driver):

.. code-block:: text

   before: group means 325.2 321.0 311.9 308.0 ps, latest sink 356.3 ps, tolerance 5.0 ps
   group 2: clock_root2 to BUFx6f adds 8.1 ps, mean 320.0 ps, latest 338.3 ps, load slew 58.7 ps
   group 2: clock_trunk2_2 to BUFx16f adds 2.5 ps, mean 322.6 ps, latest 340.8 ps, load slew 36.7 ps
   group 3: clock_trunk3_2 to BUFx24 adds 7.5 ps, mean 315.5 ps, latest 329.9 ps, load slew 36.2 ps
   group 3: clock_root3 to BUFx24 adds 4.6 ps, mean 320.1 ps, latest 334.4 ps, load slew 40.8 ps
   group 3: 5.1 ps behind the latest group's mean, no further change fits
   after: group means 325.2 321.0 322.6 320.1 ps, spread 5.1 ps, latest sink 356.3 ps, 4 changes

.. code-block:: text

   before repair, routed layout extracted, mission mode
   slow setup WNS -58.6 ps, TNS -404.2 ps; hold WNS 28.5 ps, TNS 0.0 ps
   fast setup WNS 369.0 ps, TNS 0.0 ps; hold WNS -1.0 ps, TNS -1.0 ps
   clock pins: worst slew 51.9 ps at the slow corner; 0 nets with pins over 60 ps
   slew: 559 pins over 288 ps, 49 drivers sized up, 0 pins over after
   after mission-mode repair, 258 cells added, resized or moved
   capture mode, fast hold WNS -24.1 ps
   cells added 331, resized 56, removed 0

.. code-block:: text

   after capture-mode repair, mission mode
   slow setup WNS -30.0 ps, hold WNS 28.5 ps
   fast setup WNS 382.7 ps, hold WNS 8.5 ps
   after setup repair: slow setup WNS 15.7 ps, fast hold WNS 8.5 ps; nets to route again 796
   routing 873 nets, 0 of them for pins without access point or broken, 77 ending on a pin at a cell edge

The setup before repair (-58.6 ps) is taken after the four swaps, which clock
groups 2 and 3 later; its paths were not read. The setup repair by sizing
ends at +15.7 ps in the flow's own timing. The ECO's routing of 873 nets took
one attempt and ended with 0 router violations. ECO stage times: extraction
149 s, repairs 403 s, capture 438 s, setup 407 s, routing 1,636 s (3,033 s in
all; clean-5: 2,125 s).

Touch-up
--------

Round 1 of the touch-up started at 06:03 UTC and was stopped by hand a
minute later, to rehearse CI on an idle machine. ``make signoff`` in the same
clone and build folder, with the same commit, started it over at 06:55 UTC;
make kept every earlier stage. The touch-up ran three rounds in 5,662 s
(``touchup_summary``, the first round's ``eco_summary.rpt``):

.. code-block:: text

   touch-up round 1 on the routed layout, extracted
   before: func mode: slow setup WNS 19.9 ps, slow hold WNS 23.7 ps, fast hold WNS 2.0 ps
   after hold repair: func mode: slow setup WNS 19.9 ps, slow hold WNS 30.9 ps, fast hold WNS 11.0 ps
   before: capture mode: slow setup WNS 509.0 ps, slow hold WNS 30.9 ps, fast hold WNS -14.6 ps
   after hold repair: capture mode: slow setup WNS 509.0 ps, slow hold WNS 32.4 ps, fast hold WNS 12.0 ps
   nets to route again 3671
   routing 3711 nets, 0 of them for pins without access point or broken, 40 ending on a pin at a cell edge
   router violations 0
   touch-up round 2 on the routed layout, extracted
   before: func mode: slow setup WNS 20.7 ps, slow hold WNS 32.3 ps, fast hold WNS 11.0 ps
   before: capture mode: slow setup WNS 509.0 ps, slow hold WNS 32.3 ps, fast hold WNS 1.2 ps
   after hold repair: capture mode: slow setup WNS 509.0 ps, slow hold WNS 32.3 ps, fast hold WNS 12.0 ps
   nets to route again 85
   routing 118 nets, 0 of them for pins without access point or broken, 33 ending on a pin at a cell edge
   router violations 0
   touch-up round 3 on the routed layout, extracted
   before: func mode: slow setup WNS 20.7 ps, slow hold WNS 32.3 ps, fast hold WNS 11.0 ps
   before: capture mode: slow setup WNS 509.0 ps, slow hold WNS 32.3 ps, fast hold WNS 9.8 ps
   nets to route again 0

Round times: timing 667 s and routing 1,926 s; timing 746 s and routing
1,722 s; timing 601 s. Round 1 added 400 hold buffers in mission mode and
1,353 in capture mode, round 2 44 in capture mode. Round 2's capture-mode
figure after its repair (12.0 ps, with placement estimates on the changed
nets) read 1.2 ps once routed, which is why the rounds time the routed
result again. Round 3's figures are those of the routed, extracted layout
that the final stage takes: setup +20.7 ps at SS, hold +11.0 ps at FF in
mission mode and +9.8 ps in capture mode. Sign-off read +20.702 ps, +11.965 ps
and +9.845 ps on the same layout (below), within 1 ps of the touch-up's last
figures (mission hold 11.0 ps against 11.965 ps, the others within 0.1 ps).

The ECO's and the touch-up's extraction read 714 nodes of the four driver
copies' nets (``clock_slew0`` to ``clock_slew3``) as pins of the instances of
the same names (``[WARNING STA-1652] ... pin clock_slew0:18 not found``), so
their own timing sees those four leaf nets with part of their parasitics. The
copies and their nets share names until the final stage renames every net
that shares its name with a cell; the final SPEF and the sign-off's
extraction are not affected. The clock-tree stage should name the nets
apart, which is not in the release commit.

Final stage
-----------

The final stage took 320 s and the GDS 19 s (``final_summary.rpt``):

.. code-block:: text

   stage final
   instances 276237, cells 120188 without fill, fill cells 156038
   cell area 16663.0 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 58.5%
   slow setup WNS 20.7 ps, TNS 0.0 ps; hold WNS 32.3 ps, TNS 0.0 ps
   fast setup WNS 381.8 ps, TNS 0.0 ps; hold WNS 11.0 ps, TNS 0.0 ps
   group 0: 4225 sinks, latency 306.9 to 357.0 ps (mean 325.4), skew 50.1 ps
   group 1: 4225 sinks, latency 299.3 to 340.2 ps (mean 322.0), skew 40.9 ps
   group 2: 4228 sinks, latency 314.7 to 360.6 ps (mean 340.0), skew 45.8 ps
   group 3: 4226 sinks, latency 302.4 to 335.2 ps (mean 320.5), skew 32.7 ps
   clk: 16904 sinks, insertion delay 360.6 ps, skew 61.3 ps (slow corner, with derates)

The 120,188 cells without fill hold the 2,292 spare cells (117,896 without
them; clean-5: 118,523 and 116,231).

Clock on the final layout
-------------------------

Groups 0, 1 and 3 ended within 1 ps of the ECO balancing's figures (325.2,
321.0 and 320.1 ps, from the port with its driver), but group 2 ended at
340.0 ps against the 322.6 ps that the balancing predicted for its two
changes (``clock_root2`` to ``BUFx6f``, ``clock_trunk2_2`` to ``BUFx16f``). The
balancing times a change on the wires extracted before the ECO; the ECO then
legalizes the smaller root buffer (it moved by 0.1 um) and routes the nets of
both changed buffers again. Scratch probes (``report_checks -format
full_clock_expanded`` at SS to ``front.slot_b.row[5].value[83]_reg/D``, on the
route stage's database with the ECO's extraction and on the final database with
its SPEF, not kept) trace the difference stage by stage. The sink's clock
arrives 26.0 ps later than before the ECO:

.. code-block:: text

   stage (capture clock path at SS)           before ECO   final     change
   wire clock_trunk2_1 -> clock_trunk2_2         8.35        9.90     +1.55
   clock_trunk2_2 (BUFx12f -> BUFx16f)          18.02       21.14     +3.12
   wire clock_trunk2_2 -> clock_root2           11.21       14.03     +2.82
   clock_root2 (BUFx12f -> BUFx6f)              22.95       26.37     +3.42
   wire clock_root2 -> clock_tap2_0              7.43       18.07    +10.64
   clock_tap2_0 (input slew 37.4 -> 75.6 ps)    23.92       27.98     +4.06
   sink clock pin                             1457.18     1483.19    +26.01

The wire from the root to its taps carries most of it: its capacitance rose
only from 15.9 to 17.1 fF, but the weaker driver's slow edge (51.6 ps at its
output, 29.6 ps before) meets the wire's resistance, and the slew at the taps
doubled. The balancing had accepted the root swap with a load slew of 58.7 ps. ``make check-clock-tree`` on the final
layout (SS derated, from the port buffer's input):

.. code-block:: text

   derated: latest 336.4 ps at front.slot_b.row[5].value[83]_reg/CLK, earliest 275.1 ps at loader.tile_w[2]_reg/CLK
   group 0: 4225 sinks, mean 301.3 ps derated, 286.9 ps nominal
   group 1: 4225 sinks, mean 297.9 ps derated, 283.7 ps nominal
   group 2: 4228 sinks, mean 315.8 ps derated, 300.8 ps nominal
   group 3: 4226 sinks, mean 296.4 ps derated, 282.3 ps nominal
   PASS clk_insertion: 336.4 ps derated at front.slot_b.row[5].value[83]_reg/CLK, at most 350 ps (nominal 320.4 ps)
   PASS clk_skew: 61.3 ps derated, at most 80 ps (nominal 58.4 ps)
   PASS scan_clk0_insertion: 329.9 ps derated at loader.ready_reg/CLK, at most 350 ps (nominal 314.2 ps)
   PASS scan_clk0_skew: 50.1 ps derated, at most 80 ps (nominal 47.7 ps)
   PASS scan_clk1_insertion: 313.3 ps derated at front.window.frame[0].pair[2].even_staging[6]_reg/CLK, at most 350 ps (nominal 298.4 ps)
   PASS scan_clk1_skew: 40.9 ps derated, at most 80 ps (nominal 39.0 ps)
   PASS scan_clk2_insertion: 333.3 ps derated at front.slot_b.row[5].value[83]_reg/CLK, at most 350 ps (nominal 317.5 ps)
   PASS scan_clk2_skew: 45.8 ps derated, at most 80 ps (nominal 43.7 ps)
   PASS scan_clk3_insertion: 308.2 ps derated at mbist.bank[7].collar.word[42]_reg/CLK, at most 350 ps (nominal 293.5 ps)
   PASS scan_clk3_skew: 32.7 ps derated, at most 80 ps (nominal 31.2 ps)
   FF: clk 239.1 ps, skew 53.0 ps; scan groups 214.1 to 236.6 ps, skew 22.4 to 41.7 ps

The group means lie 19.4 ps apart (budget 10 ps), and ``clk`` misses release
1.4's goals of 335 ps insertion by 1.4 ps and 60 ps skew by 1.3 ps, both
through group 2. The scan groups meet the 335 ps goal (308.2 to 333.3 ps).
Against the model of the clock-tree stage (``make check-clock-tree-cts``,
324.2 ps at ``loader.ready_reg``, group means 294.5, 299.9, 295.0 and
297.0 ps), the final layout reads groups 0, 1 and 3 within 7 ps
(+6.8, -2.0, -0.6 ps) and group 2 20.8 ps later, after the ECO's changes.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/nlm.toml -j 8 --record`` from
08:36 to 09:43 UTC beside the own scripts, five at a time. It ended with
``SIGNOFF PASS nlm: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record`` and ``make signoff: every step passed``. The lock is
not applicable there because the clone is not beside the locked files; the
release run below was made from a checkout that is, and its lock check
passed. The goals were then release 1.1's (10 and 5 ps); the release commit
raises them to release 1.4's 15 and 8 ps.

.. code-block:: text

   figures: bench_target_cycles=38.087 bench_cycles=7633 bench_busy_from_ns=3119.3 bench_busy_to_ns=9300.4 synth_cells=97915 cell_area_um2=16438 power_mw=72.883 setup_slack_ns=0.020702 hold_slack_ns=0.009845
   setup/func/SS | 0.020702 ns, front.control.advance_ready_reg/QN to front.slot_b.row[2].value[10]_reg/D
   hold/func/FF | 0.011965 ns, front.window.frame[2].pair[2].even_staging[4]_reg/QN to front.window.frame[2].pair[2].even_row[84]_reg/D
   hold/shift/FF | 0.012003 ns
   hold/capture/FF | 0.009845 ns, front.window.bank[3].value[103]_reg/QN to front.window.frame[1].pair[2].odd_row[103]_reg/D
   hold/func/SS | 0.032278 ns
   power total | 72.88 mW on the run test=workload, mode func, corner SS; activity counted from 3119.3 to 9300.4 ns of the run's 9329.8
   drop/VDD | 1.9429 % (at most 2.4), 12.2 mV at L1.macro (194.641, 89.52)
   drop/VSS | 1.6484 % (at most 2.4), 10.4 mV at clock_C1 (185.598, 198.18)
   mutants all | 96.667 %, 29 of 30 caught (1 others proved equivalent); control 90 %, 18 of 20
   coverage lines | 100 %, branches 99.835 %
   drc | 0 violations, 258 rules; lvs 7 of 7; gatesim 24 of 24

``loader.ready_reg/D``, release 1.3's worst setup endpoint, is not the worst
one here; the worst runs into the window staging of slot B.

Own scripts on the final layout
-------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make check-reset-rtl check-reset-netlist``
     - PASS, no control output or control register unknown after reset
   * - ``make check-slvt``
     - PASS, 1.76% of 112,468 instances SLVT (at most 28%)
   * - ``make check-start-chains``
     - PASS, 53.16% starting utilization, 16 chains of 1,055 to 1,056 flops
   * - ``make check-shift-exceptions``
     - PASS, 16,890 scan flop SE pins and 484 clock gate SE pins at 1, 11 macro CE pins at 0
   * - ``make check-clock-tree`` (func and shift, SS and FF)
     - PASS, figures above
   * - ``make handoff check-views``
     - PASS, 311 signal pins on their edges and layers; stream arcs within 0.50 ps at SS and 0.51 ps at FF
   * - ``make scan-exit`` (RTL and final netlist) and ``make scan-exit-bad``
     - PASS (5 cases each); the bad cases fail as they must
   * - ``make mbist-sim``
     - PASS (23 cases, final netlist)
   * - ``make scan-sim`` and ``make scan-x`` / ``scan-x-bad``
     - PASS, 51,482 bits checked, 0 unknown after each capture; with the hold opened 444, 1,900 and 1,236 unknown flops (bad case fails as it must)
   * - ``make check-spares`` / ``check-spares-bad``
     - PASS, 191 clusters, 12 types, worst distance 16.12 to 16.42 um against 24 um; the bad case fails on 13 items
   * - ``make check-ir-func``
     - VDD 1.82% (11.4 mV at L1.macro), VSS 1.47%, on the steady-state window of the workload run
   * - ``make check-ir-shift``
     - PASS, VDD 0.83%, VSS 0.73% (at most 3%)
   * - ``make scan-chains``
     - doc/scan_chains.txt written from the final layout

Time
----

Stages 19,453 s (5 h 24 min) with the two supply checks, of them route
4,970 s and touch-up 5,662 s; the sign-off command 67 minutes beside the own
scripts; 6 h 31 min in all without the stops. From the first start to the
end it took 7 h 05 min of machine time, with the failed clock-tree stage
(about 20 min) and a touch-up minute run twice. Release 1.3's clean-5 took
4 h 23 min of stages and about 45 minutes of sign-off on a faster machine.
