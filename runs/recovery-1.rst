Area and power recovery (recovery-1)
====================================

Release 1.0 (run clean-1) placed 141,687 cells on 19,212 um2 against the
13,561 um2 of standard cells that synthesis gives, drew 75.49 mW on the
workload and left 0.01 point of margin on the functional IR drop. This run
measures where the area and power go in release 1.0, changes the flow at the
causes and judges each change at placement or global route. The clean run of
the changed flow is run clean-2 (runs/clean-2.rst).

Release 1.0 measured
--------------------

The measurement is on a rebuild of commit 3c63793 to its final database, on
8 threads beside other runs (4 h 07 min). It reproduces clean-1 to a few
cells and picoseconds: 141,661 cells, 19,210.2 um2, setup +10.4 ps at SS and
hold +8.3 ps at FF in the flow's own final report, against 141,687 cells,
19,212.1 um2, +10.3 ps and +8.6 ps. ``scripts/area_classes.tcl`` sorts the
cells by the name that the tool which added them gave, and by master.

.. list-table:: Cells by class, rebuild of release 1.0, final database
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Added by
   * - logic
     - 65,163
     - 7,953.9
     - synthesis, sized up by the repairs
   * - scan flops
     - 16,889
     - 6,156.0
     - scan stage
   * - gain buffers
     - 23,283
     - 2,207.0
     - placement, ``repair_design -buffer_gain 4.0``
   * - hold buffers
     - 13,257
     - 966.4
     - clock tree (9,007), global route (295), capture mode (3,833), ECO (122)
   * - buffers of global placement's repair
     - 5,681
     - 706.4
     - timing-driven global placement
   * - clock cells
     - 2,006
     - 553.8
     - clock-tree stage (SLVT)
   * - inverters and buffers of synthesis
     - 6,620
     - 322.8
     - synthesis
   * - taps
     - 7,720
     - 225.1
     - floorplan
   * - timing repair
     - 541
     - 42.9
     - ``repair_timing``
   * - ports, ties, plain flops, design repair
     - 501
     - 75.7
     - placement
   * - total without fill
     - 141,661
     - 19,210.2
     -

Power comes from ``report_power`` at SS with the final database's extracted
parasitics and the activity of the workload run on its netlist
(``tests/workload/run.sh``, 1,000 busy cycles, BENCH PASS). The standard cells
draw 25.85 mW, against 25.52 mW by sign-off's count in signoff-7 (75.49 mW
with 49.97 mW of macros).

.. list-table:: Power on the workload at SS (mW)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock network (buffers, clock gates and their nets)
     - 4.73
     - 2.90
     - 0.73
     - 8.36
   * - registers
     - 6.79
     - 0.40
     - 0.43
     - 7.62
   * - combinational cells
     - 4.46
     - 5.16
     - 0.25
     - 9.87
   * - of these, gain buffers
     - 0.88
     - 1.87
     - 0.06
     - 2.81
   * - of these, global placement's buffers
     - 0.30
     - 0.75
     - 0.02
     - 1.07
   * - of these, hold buffers
     - 0.19
     - 0.12
     - 0.02
     - 0.32

Leakage is 1.41 mW of the 25.85 mW, and half of it is the SLVT clock path. The
gain buffers, which the timing needs nowhere (see below), draw 2.81 mW, more
than the 2.49 mW that the 73.0 mW goal asks to save.

The clock network has 1,234 leaves, of which 1,221 are BUFx12f driving 13.8
register clock pins on average, 486 clock gates, 81 subtaps (60 of them
BUFx24), 115 branch buffers, 16 taps, 4 roots and 12 trunk buffers
(``scripts/clock_cells.tcl``). 11,176 of the 16,968 registers (65.9%) are
clocked through a clock gate. The leaves are the clock's largest consumer: at
a flat data activity of 0.1 on the global routes of the rebuild they draw
11.47 of the network's 16.8 mW, 6.73 mW of it internal.

Hold buffers: the clock-tree stage repaired 7,845 endpoints to a margin of
15 ps with 9,007 buffers, on placement estimates. The global-route stage
added 295 (margin 15 ps), the ECO and touch-up 122, and the capture-mode
repair of the route stage 3,833 for 2,053 endpoints, worst -41.4 ps, on paths between scan groups: the
capture constraints give the four scan clocks 50 ps of skew against each
other at their pins. That skew between groups costs about 3,800 hold buffers
(280 um2). Most of the rest went in at the clock-tree stage, to a margin of
15 ps on placement estimates, ahead of any routed estimate.

Causes and changes
------------------

Placement. ``repair_design -buffer_gain 4.0`` put 23,667 buffers on 34,610
nets, over a third of the signal nets, whatever their timing, and the later
repairs took only 384 of them out again. The placed design still had
-275.9 ps on 905 endpoints before its setup repair. The stage now builds designed trees on the two
signal nets of over 64 loads, ``scan_en`` (16,970 loads) and ``tap_trst_n``
(72): leaves of up to 48 loads on BUFx4f at their loads' centroid, then
levels of up to 10 on BUFx12f (``flow/fanout_tree.tcl``). Global placement's
own repair had already put 534 buffers on ``scan_en`` as chains, and these
are taken off first. ``repair_design`` then repairs slew, capacitance and
long wires only, and ``repair_timing`` uses every move, buffers included, on
failing paths alone. No path failed, so it inserted none.

.. list-table:: Placement, slow corner with the derates
   :header-rows: 1

   * - Flow
     - Instances
     - Cell area (um2)
     - Setup WNS
     - Setup TNS
     - Global-route usage
   * - release 1.0
     - 126,004
     - 17,657.4
     - -9.3 ps
     - -177.8 ps
     - 24.31%, no overflow
   * - release 1.1
     - 102,487
     - 15,014.5
     - +31.7 ps
     - 0
     - 20.97%, no overflow

The worst placed path is now ``aggregate.pr_valid[0]_reg`` to
``aggregate.accumulate[2].column[2].sum[29]_reg`` at 1,080.6 ps, with three
buffers, against 1,125.9 ps and eight buffers on release 1.0's worst.

Power recovery. After the setup repair on the global routes, ``repair_timing
-recover_power 100`` downsizes cells and swaps LVT for RVT on paths with
slack, keeping the 15 ps setup margin, and the setup repair runs again. On
the new flow's global routes it resized 3,750 cells. On release 1.0's placed
database the same command resized 7,561 cells and recovered 424 um2 (2.4%)
without moving the worst slack.

Hold margins. The clock-tree stage repairs hold to 5 ps on placement
estimates, and the global-route stage to 10 ps, in place of 15 ps at both.
The clock-tree stage then inserted 1,542 buffers for 811 endpoints, and the
global-route stage 1,505. The capture-mode repair and the ECO are unchanged.
To keep the 5 ps hold goal at sign-off, the touch-up stage now repairs hold
to 8 ps where it reads under 6 ps (2 ps and 5 ps before), and the ECO and
the global-route stage repair setup to 15 ps (5 ps and 10 ps before) for the
10 ps setup goal.

Clock leaves. The leaves drive 10 to 20 register clock pins, about 11 fF with
their wire, and a BUFx12f is more than that needs. Swapping every leaf
BUFx12f of release 1.0's global routes for a BUFx6f left the insertion delay
at 399.8 ps and the skew at 48.1 ps (48.2 before), moved setup from +2.4 to
+1.9 ps and fast hold from 15.0 to 13.4 ps, and cut the leaves' power from
11.47 to 7.08 mW at a data activity of 0.1. The clock-tree stage now builds
every leaf on a BUFx6f.

IR drop. The functional drop peaked at L1 (2.39% VDD) and L0 (2.10% VSS),
the two small macros in the logic band. To find where it arises, the own IR
script ran on release 1.0's placed database with a flat data activity of 0.1
and the specification's macro power, with one group of layers at a time made
nearly ideal (``IR_IDEAL_LAYERS``):

.. list-table:: VDD drop at L1 with one group of layers nearly ideal (stand-in activity)
   :header-rows: 1

   * - Grid
     - Drop at L1
   * - release 1.0 grid
     - 14.1 mV (2.24%)
   * - M1 to M4 ideal
     - 9.9 mV
   * - M5 and M6 ideal
     - L1 no longer the worst; 4.5 mV worst in its quadrant
   * - M7 ideal
     - 9.3 mV
   * - M8 and M9 ideal
     - 10.4 mV
   * - M6 straps over the small macros
     - 12.7 mV (2.01%)
   * - and M8 and M9 straps of 1.96 um for 1.6 um
     - 10.6 mV (1.69%)

A small macro is 6 um high, so only one core M6 strap of each rail crossed
it, and its M5 straps fed that strap alone. Its grid now has M6 straps of its
own at 1.08 um, joined to the core's M7 straps. The mesh on M8 and M9, which
carries no signal, is 1.96 um wide in place of 1.6 um, under the deck's
2 um maximum. A grid that also ran M7 straps over the small macros to the M8
straps above them, with a larger halo, left L0 and L1 unconnected
(PSM-0069) and was dropped. The bumps are where they were.

Global route
------------

The changed flow's global route (this run's own build, commit 31eb7d1 with
the leaf and margin changes of 1d9b30c):

.. list-table:: Global route, slow corner with the derates
   :header-rows: 1

   * - Flow
     - Instances
     - Cell area (um2)
     - Setup before repair
     - Setup after repair
     - Fast hold after repair
     - clk insertion, skew (estimate)
   * - release 1.0 (rebuild)
     - 137,709
     - 18,919.7
     - -37.4 ps, TNS -2,464.8 ps
     - +10.1 ps
     - +15.0 ps
     - 399.8 ps, 48.2 ps
   * - release 1.1
     - 107,713
     - 15,598.9
     - -31.2 ps, TNS -440.2 ps
     - +15.0 ps
     - +10.0 ps
     - 402.0 ps, 50.8 ps

Neither overflowed. The global routes' clock estimate lies about 65 ps above
the extracted layout's, as in clean-1. The rest, from the detailed route to
sign-off, is in run clean-2.
