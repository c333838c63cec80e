Designed clock distribution (route-6)
=====================================

Route-6 replaces the tool's clock tree with the distribution of the
specification's Clocking section and takes it to GDS and sign-off. Synthesis,
floorplan, grid, scan and placement are route-5's: their scripts did not
change, apart from the SLVT views that ``flow/kit.tcl`` now reads and
``flow/setup.tcl`` keeps away from repair, so their databases were reused
with the SLVT cell abstracts added. The stages from DFT on ran from the
commits named below. The first trial ran the clock-tree stage and the global
route on 8 threads; the run itself ran every stage from the clock tree on with
14 threads, and its clock-tree and global-route figures equal the trial's.

Cause of route-5's insertion delay
----------------------------------

A trace of route-5's latest sink, SRAM B1 of group 1, on its extracted
layout at SS with the derates (504.3 ps, the own clock script's figure too):

.. code-block:: text

   clock port driver, port buffer and test clock mux (LVT AO22x2)    75 ps
   five balance buffers (BUFx4f) behind the mux                       119 ps
   four delay buffers of the tool's tree                              114 ps   (register tree against the gates)
   tool's tree levels, ending on a 70 um wire to the SRAM's buffer    144 ps   (189 ps of slew at that buffer)
   SRAM buffer                                                         52 ps

Group 0 had eight balance buffers (about 150 ps), and group 3 a trunk of
three repeaters from the southwest entry (about 130 ps). The tool balanced
each group's clock gates, which it treats as macros, against its register
tree with chains of delay buffers, and the stage then balanced the groups
with chains of small buffers at the muxes.

Trials on route-5's DFT database
--------------------------------

Each trial built the tree alone (about 4 minutes) and traced the latest sink
of each group on the stage's wire estimate (single-width M5, derated, from
the clock port, with the port driver's 25 ps included).

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest sink
     - Spread in a group
     - Finding
   * - own trunk and four taps, the tool's tree below each tap
     - 472.6 ps
     - 74 to 99 ps
     - the tool's tree below a tap took 7 levels, with delay-buffer chains
   * - own tree to the leaves, gate above leaves, ICGx2
     - 424.3 ps
     - 63 to 84 ps
     - an ICGx2 driving eight leaves took 86 ps
   * - gates sized by their leaves, parts of 40 registers
     - 393.6 ps
     - 38 to 51 ps
     - subtaps with up to 19 loads took 40 ps
   * - gates driving registers directly, no leaf level
     - 392.9 ps
     - 36 to 51 ps
     - no gain, and 62 ps of slew at clock pins
   * - trunks of equal length, subtaps at their registers' middles
     - 390.1 ps
     - 29 to 40 ps
     - the groups' means within 5 ps with no delay buffers; SRAMs latest

The run uses the last trial with one buffer on each SRAM clock pin in place
of two.

Clock-tree stage (commit 59470b0)
---------------------------------

``make cts`` took 611 s (route-5: 1,194 s). It built 1,234 leaves, 115 branch
buffers and 360 clock-gate copies, split 17 subtaps, and needed no delay
buffer at any root.

.. code-block:: text

   Group mean latencies 362.2 365.2 362.0 366.4 ps, target 366.4 ps
   Group mean latencies 362.2 365.2 362.0 366.4 ps with 0 root delay buffers
   port registers of clk: 243, mean clock arrival 359.4 ps
   clock pins: worst slew 65.7 ps at the slow corner; 1 nets with pins over 60 ps
     clknet_3_6__leaf_tap_tck: 2 pins over, 2 clock pins in 1 clusters, buffers below the driver
   [INFO RSZ-0032] Inserted 9007 hold buffers.
   slow setup WNS -1.4 ps, TNS -2.7 ps; hold WNS 37.7 ps
   fast hold WNS 13.2 ps

``make check-clock-tree-cts`` (wire estimate, derated, from the clock port
buffer's input):

.. code-block:: text

   FAIL clk_insertion: 359.2 ps derated at aggregate.read_word_q[0][99]_reg/CLK (nominal 342.1 ps)
   PASS clk_skew: 48.6 ps derated (nominal 46.2 ps)
   scan_clk0 to scan_clk3 at SS: 345.8, 347.2, 348.1 and 356.3 ps; skew 29.3 to 39.4 ps
   FF: clk 254.9 ps, skew 35.1 ps; every check passes

Global route
------------

``make global-route`` took 661 s (route-5: 2,706 s), with no layer
overflow and 26.5% usage. Repair on the global routes took the slow setup
WNS from -37.4 ps to +10.1 ps and added 261 hold buffers.

``make check-clock-tree-global`` counts the global routes at single width on
their layers. It fails, since the router put the trunks on M4 and M5
(guides of ``clock_trunk3_0_out``: 97.5 um on M4; ``clock_trunk3_2_out``:
88.9 um on M5 and 11.4 um on M4):

.. code-block:: text

   FAIL clk_insertion: 374.3 ps derated at aggregate.read_word_q[2][118]_reg/CLK (nominal 356.5 ps)
   PASS clk_skew: 48.2 ps derated
   scan_clk0 to scan_clk3 at SS: 361.6, 367.4, 363.9 and 371.2 ps (FAIL); skew 31.4 to 44.4 ps
   FF: every check passes (clk 268.1 ps)

The first trial's global routes, with the illegal double-width rule, read
335.1 ps: the estimate counts a rule's width.

Detailed route
--------------

``make route`` took 3,592 s on 14 threads (route-5: 5,518 s on 8): hold
repair in capture mode on the global routes, then the detailed route, which
ended with 0 violations. The ECO's extraction of this layout is the first
figure on real wires, and ``make check-clock-tree`` on it (CLOCK_ODB of the
route stage, the ECO's SPEF) passes every check:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS, derated (nominal)
     - Skew SS
     - Insertion FF
     - Skew FF
   * - clk
     - 334.3 ps (318.4)
     - 54.3 ps
     - 235.0 ps
     - 38.1 ps
   * - scan_clk0
     - 331.5 ps (315.8)
     - 36.5 ps
     - 232.7 ps
     - 24.6 ps
   * - scan_clk1
     - 323.7 ps (308.3)
     - 46.4 ps
     - 227.9 ps
     - 33.3 ps
   * - scan_clk2
     - 314.7 ps (299.7)
     - 36.2 ps
     - 219.8 ps
     - 24.1 ps
   * - scan_clk3
     - 317.1 ps (302.0)
     - 37.2 ps
     - 222.3 ps
     - 27.2 ps

The extracted trunks are about 40 ps faster than their global-route
estimate, so the clock-tree and global-route figures of this tree are upper
bounds by that much.

ECO, touch-up and final
-----------------------

The ECO (1,378 s in all) found the clock tree as built: no clock pin over
60 ps at SS on the routed wires, so it left the tree alone. Its routing of the
changed nets ran once, with the 94 nets that end on a pin at a cell edge
rerouted ahead of time, and stopped on no DRT-1231 (route-5: two attempts in
every ECO route).

.. code-block:: text

   before repair, routed layout extracted, mission mode
   slow setup WNS 7.0 ps, TNS 0.0 ps; hold WNS 34.3 ps; fast hold WNS 1.7 ps
   clock pins: worst slew 33.9 ps at the slow corner; 0 nets with pins over 60 ps
   slew: 50 pins over 288 ps, 4 drivers sized up, 9 pins over after
   capture mode, fast hold WNS -1.9 ps; cells added 197, resized 4
   after capture-mode repair, mission mode: slow setup 7.0 ps, fast hold 10.0 ps
   routing 497 nets, 0 of them for pins without access point or broken, 94 ending on a pin at a cell edge
   eco-route 808 s, 1 attempts; router violations 0

The touch-up found nothing under 2 ps in either mode (fast hold 8.6 ps in
both) and routed the 41 nets that end on a pin at a cell edge (768 s, one
attempt, no violations). The final stage first stopped on the fill,

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

since the filler placer fills beside each cell with fill of its own implant,
and then the GDS merge lacked the layouts of the eight SLVT clock cells. Both
stages now read the clock Vt too (commit 2092661).

.. code-block:: text

   stage final (flow estimate)
   instances 288856, cells 141732 without fill, fill cells 147113
   cell area 19215.3 um2, macro area 12815.9 um2, utilization 63.6%
   slow setup WNS 6.7 ps; hold WNS 34.3 ps; fast hold WNS 8.6 ps

Stage times of route-6, from the clock tree on, on 14 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-6
     - route-5 (8 threads)
   * - cts
     - 610 s
     - 1,194 s
   * - route-global
     - 661 s
     - 2,706 s
   * - route
     - 3,592 s
     - 5,518 s
   * - eco (extract, repair, route)
     - 1,378 s
     - 3,104 s
   * - touchup
     - 1,148 s
     - 2,030 s
   * - final and gds
     - 192 s
     - 246 s

Options measured and not taken
------------------------------

On a copy of the flow, from the DFT stage to the global route on 4 threads:

.. list-table::
   :header-rows: 1

   * - Change
     - clk insertion on the global routes
     - Finding
   * - clock port buffers BUFx6f in place of BUFx16f
     - 7 ps less at the clock-tree stage
     - the smaller input load gives the port buffer a faster input edge
   * - and clock nets on M5 to M7 (``set_routing_layers -clock``)
     - 351.5 ps (374.3 ps on M4 to M7)
     - horizontal trunk runs on M6; not yet taken through a detailed route
   * - clock nets on M6 and M7
     - stopped
     - the global router was still removing overflow after 51 extra iterations
   * - and trunks of two stages of 145 um
     - 353.5 ps
     - group 3 gains 5 ps, but the groups' means spread from 345 to 362 ps

None is in the flow: the extracted layout of route-6 meets both limits, and
the layer change has not been through a detailed route.

First detailed route: double width on the trunks
-------------------------------------------------

The first detailed route (commit 9b064d4) gave the trunks and root branches a
non-default rule of double width and spacing. After 40 iterations the
router still held 57 to 90 violations, all of one kind:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75.
   Viol/Layer          M4     M5     M6
   Rect Only           12     60      3

M4 and M5 allow only the widths of their width tables (24, 120, 216 nm and
up), so a 48 nm wire is no legal shape there. The route was stopped, and the
rule now doubles the spacing alone (commit 59470b0). The clock figures above
do not change, since the estimates and global routes count single-width
wires in either case.

Sign-off (signoff-6)
--------------------

``make signoff`` on route-6's final database (commit 2092661) ran the sign-off
command (``signoff run signoff/nlm.toml -j 8 --record``, 1,950 s) beside the
own scripts, and took 34 minutes in all. It ended with
``make signoff: every step passed``.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       50 of 50 items passed
   PASS  electrical   25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS nlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (signoff-5)
     - route-6 (signoff-6)
   * - setup, func, SS
     - +5.8 ps
     - +6.7 ps
   * - hold, worst mode, FF
     - +3.4 ps (capture)
     - +6.4 ps (capture)
   * - clk insertion at SS, derated (own script)
     - 504.3 ps
     - 334.5 ps
   * - clk skew at SS, derated (own script)
     - 97.6 ps
     - 54.5 ps
   * - scan groups' insertion at SS, derated
     - 455.7 to 501.6 ps
     - 314.7 to 331.7 ps
   * - clock-pin slew at TT
     - 49.8 ps
     - 28.9 ps
   * - port skew
     - 33.1 ps
     - 27.9 ps
   * - static IR drop, worst rail
     - 2.35%
     - 2.39% (limit 2.4%)
   * - power
     - 71.92 mW
     - 75.49 mW
   * - cells without fill
     - 149,586
     - 141,732
   * - SLVT share
     - 0%
     - 1.49%

Own scripts, all from ``make signoff``: reset simulation of the RTL and of the
final netlist PASS; clock tree PASS in func and shift at SS and FF; scan
shift simulation PASS (50,301 bits); shift IR 1.02% and 0.91% PASS;
functional IR maps 2.25% and 1.94%; SLVT 1.49% PASS; starting utilization
52.83% and chain balance PASS; shift exceptions PASS; MBIST simulation PASS;
views check PASS at both corners (largest difference 0.52 ps). The pictures
are runs/images/route6_layout.png, route6_clock.png and the IR maps
route6_ir_*.png.

Not run: ``make signoff`` from a clean checkout. Synthesis, floorplan, grid,
scan and placement are route-5's databases with the SLVT abstracts added by
a script, so this run does not show that those stages rebuild as they are.
