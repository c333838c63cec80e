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
minute later, to rehearse CI on an idle machine before the session ended; a
resumed run starts the interrupted stage over, so nothing of it was lost. The
touch-up, the final stage, the sign-off command and the own scripts have not
run. ``make signoff`` in the same clone and build folder resumes at the
touch-up.

The ECO's extraction reads 714 nodes of the four driver copies' nets
(``clock_slew0`` to ``clock_slew3``) as pins of the instances of the same
names (``[WARNING STA-1652] ... pin clock_slew0:18 not found``), so the ECO's
and the touch-up's own timing see those four leaf nets with part of their
parasitics. The copies and their nets share names until the final stage
renames every net that shares its name with a cell; the final SPEF and the
sign-off's extraction are not affected. The clock-tree stage should name the
nets apart, which is not in the release commit.
