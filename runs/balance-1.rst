Clock balancing on the layout's latencies (balance-1, balance-2)
================================================================

Runs balance-1 and balance-2 are the trials of release 1.4's clock-tree and
repair changes on release 1.3's placement. Synthesis, floorplan, grid, scan
and placement are clean-5's (their databases were copied, and the pdn and scan
databases of the new scripts are byte-identical to them), and the stages from
DFT on ran from the commits named below on 4 to 12 threads beside each other.
Balance-1 is the flow as committed. Balance-2 is the same DFT database with
the clock-tree stage's balancing left out, taken on through the detailed
route, to have an extracted layout of the new tree sooner.

Calibration on clean-5
----------------------

The clock check (``make check-clock-tree``, SS with the late derate, from the
clock port buffer's input) on clean-5's databases, each group's mean and
latest sink in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Stage, kit's M5 figures
     - Stage, fitted model
     - Global routes
     - Extracted final layout
   * - 0 (root delay buffer)
     - 351.1 / 366.5
     - 324.7 / 338.3
     - 359.4 / 373.3
     - 328.3 / 349.1
   * - 1
     - 339.7 / 356.1
     - 313.0 / 328.4
     - 351.8 / 369.3
     - 320.8 / 340.9
   * - 2
     - 337.8 / 350.7
     - 310.7 / 323.2
     - 354.5 / 369.9
     - 306.2 / 326.3
   * - 3
     - 341.5 / 355.9
     - 313.5 / 326.0
     - 359.3 / 374.2
     - 299.3 / 314.0

The kit's M5 figures read every group 19 to 42 ps high, and the global routes
31 to 60 ps high, since neither knows that the double-spaced trunks extract at
0.10 fF/um. The fitted model (19.8 ohm/um, 0.13 fF/um) reads the means 3.6 ps
low to 14.2 ps high, 1.8 ps high on average. What it cannot see is each
trunk's coupling: the twelve trunk stages of equal length extracted at 7.0 to
14.6 fF, and group 3's three stages 8.5 ps faster than group 0's. The global
routes order the groups differently again (group 3 the latest there, the
earliest on the extraction), so no balancing on them is done.

On clean-5's route-stage database with the ECO's extraction, the ECO's
balancing (``flow/clock_balance.tcl``) would have taken the groups' means from
352.2, 344.8, 330.4 and 323.4 ps (from the port, with its driver) to 352.2,
349.4, 352.1 and 344.8 ps: a ``BUFx24`` at the last trunk stage of groups 1
to 3 and a delay buffer ahead of the roots of groups 2 and 3, a spread of
7.4 ps against 28.8 ps.

Clock-tree stage
----------------

``make cts`` took 679 s (clean-5: 428 s); the balancing's trials, each with a
full wire estimate, took about 4 min of it. The stage read the groups' means
at 319.3, 323.1, 327.3 and 323.6 ps before balancing, with the port's driver,
and swapped group 0's root to a ``BUFx24`` (+5.2 ps), which left them within
4.2 ps. ``make check-clock-tree-cts``:

.. code-block:: text

   clk: latest 312.9 ps derated at front.window.frame[1].pair[1].odd_staging[3]_reg/CLK
   group means 299.1, 297.6, 294.7, 298.4 ps; latest sinks 312.7, 312.9, 307.2, 310.9 ps
   PASS clk_insertion: 312.9 ps; PASS clk_skew: 37.0 ps
   FF: clk 216.7 ps

Against clean-5's clock-tree database on the same model (latest sink
338.3 ps), the new tree is 25 ps faster: 3.7 ps from the ``BUFx12f`` port
buffer, about 12 ps from ``BUFx12f`` trunk buffers and roots, and the rest
from the missing root delay buffer of group 0.

Global route
------------

The global-route stage stopped in every trial in the setup repair after power
recovery, inside the incremental global-routing session:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (445, 260) usage=65535 limit=3400
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (437, 265) usage=65535 limit=3300

It did so with the clock nets on M5 to M7, with ``BUFx16f`` trunks, with and
without the balancing's trial buffers, and without any balancing, at gcells
near (249 to 254, 146 to 151) um, where run spares-1 met it after hold repair.
Recovering inside the session stopped on signal 6 in the global router, and a
fresh session before the repair met the same error after 114 iterations. The
repairs on the global routes now run without incremental routing
(``flow/global_repair.tcl``): a full global route is timed before each, and
the nets that a repair changes are estimated from placement.

Balance-2's global-route stage took about 17 min on 6 threads (clean-5: 40 min
on 14). Its summary, before and after the repairs:

.. code-block:: text

   stage global_route
   slow setup WNS -29.8 ps, TNS -393.3 ps; fast hold WNS -5.0 ps
   clk: 16903 sinks, insertion delay 387.5 ps, skew 50.9 ps (with the port's driver)
   stage global_route_repaired
   slow setup WNS 2.0 ps, TNS 0.0 ps; fast hold WNS 10.0 ps

The setup repair had reached +15.2 ps, and the hold repair, which judges its
buffers' nets from placement, took it to +2.0 ps (balance-1, with a 15 ps
setup margin in the hold repair: -0.2 ps). The stage now repairs setup once
more on a fresh global route after hold repair.

Route stage
-----------

Capture-mode hold endpoints under 10 ps at FF before the route stage's repair,
by launch and capture clock, on the global routes
(``reports/route_hold_crossings.rpt``; the latency column is the capture
group's mean early arrival at FF less the launch group's):

.. code-block:: text

   group mean clock arrivals at FF, early: 178.6 183.8 195.1 192.8 ps
   2165 endpoints under 10.0 ps of hold at FF
   launch     capture       under  violating   worst ps   latency ps
   scan_clk0  scan_clk0        20          0        5.8          0.0
   scan_clk0  scan_clk1       137         82      -45.1          5.2
   scan_clk0  scan_clk2        31         10      -15.9         16.6
   scan_clk1  scan_clk0       738        533      -36.2         -5.2
   scan_clk1  scan_clk1        43          0        5.4          0.0
   scan_clk1  scan_clk2       709        555      -42.1         11.4
   scan_clk2  scan_clk0         4          3      -14.8        -16.6
   scan_clk2  scan_clk1        74         28      -22.9        -11.4
   scan_clk2  scan_clk2        26          0        6.1          0.0
   scan_clk2  scan_clk3       314        218      -42.6         -2.4
   scan_clk3  scan_clk2        58         48      -40.6          2.4
   scan_clk3  scan_clk3        11          0        4.0          0.0

Every violating endpoint lies on a path between groups, and none within one.
The tester's skew of the scan clock pins (25 ps each way, 50 ps between two
groups) is most of each shortfall; the groups' differences on the global
routes add up to 16.6 ps or take as much away. The repair kept 3,129 nets of
mission setup paths under 60 ps from buffering, inserted 4,854 hold buffers
in 94 s (clean-5: 2,110 in about 63 minutes, inside an incremental session)
and reached its 10 ps margin. After legalization and the last global route
the stage read -15.3 ps of capture-mode hold at FF, on one endpoint (clean-5:
+2.7 ps). The detailed route ended with 0 violations, and the stage took
2,204 s on 12 threads (clean-5: 6,466 s on 14).

Clock on the routed layout
--------------------------

``make check-clock-tree`` on balance-2's routed layout with the ECO's
extraction, before the ECO's balancing (SS with the late derate):

.. list-table::
   :header-rows: 1

   * - Group
     - Stage, fitted model
     - Global routes
     - Extracted routed layout
     - Extracted less model
   * - 0
     - 294.1 / 307.8
     - 325.1 / 340.0
     - 302.1 / 325.3
     - +8.0 / +17.5
   * - 1
     - 297.6 / 312.9
     - 332.9 / 350.3
     - 300.7 / 321.3
     - +3.1 / +8.4
   * - 2
     - 294.7 / 307.2
     - 345.5 / 361.3
     - 292.0 / 310.3
     - -2.7 / +3.1
   * - 3
     - 298.4 / 310.9
     - 343.2 / 358.2
     - 288.1 / 302.7
     - -10.3 / -8.2

``clk`` insertion 325.3 ps and skew 57.0 ps at SS (clean-5's final layout:
349.1 ps and 66.5 ps), 225.3 ps and 40.0 ps at FF. The model's error on the
groups' means has the same signs as in clean-5 (+3.6, +7.8, -4.5 and -14.2
ps): groups 0 and 1 come out later than the model and groups 2 and 3 earlier.
The latest sink came out 12.4 ps later than on the model, inside the budget's
15 ps allowance. The extraction moves the latest sink from group 1 to group 0.

The ECO's balancing on those wires (``reports/eco_balance.rpt``, means from
the clock port with its driver):

.. code-block:: text

   before: group means 326.2 324.7 316.1 312.2 ps, latest sink 349.4 ps, tolerance 5.0 ps
   group 2: clock_trunk2_2 to BUFx24 adds 7.1 ps, mean 323.2 ps, latest 341.4 ps, load slew 42.6 ps
   group 2: clock_root2 to BUFx16f adds 1.6 ps, mean 324.8 ps, latest 343.0 ps, load slew 51.8 ps
   group 3: clock_trunk3_2 to BUFx24 adds 7.8 ps, mean 320.0 ps, latest 334.6 ps, load slew 36.9 ps
   group 3: clock_root3 to BUFx24 adds 4.7 ps, mean 324.8 ps, latest 339.2 ps, load slew 42.6 ps
   after: group means 326.2 324.7 324.8 324.8 ps, spread 1.4 ps, latest sink 349.4 ps, 4 changes

ECO, touch-up and final
-----------------------

Balance-2's ECO took 1,577 s (extraction 55, mission repair 203, capture
repair 202, setup 104, routing of 1,683 nets 1,013; clean-5: 2,125 s). Before
its repairs the extracted layout read +9.7 ps of setup at SS and -2.8 ps of
hold at FF in mission mode; its capture-mode repair found -20.5 ps and added
745 cells, and after it mission mode read +28.4 ps of setup and +1.6 ps of
hold at FF. Its setup stage found setup met. The slew check found 519 pins
over 288 ps and sized 48 drivers up, which left none.

The touch-up took 1,540 s in two rounds (clean-5: 1,630 s in one):

.. code-block:: text

   touch-up round 1 on the routed layout, extracted
   before: func mode: slow setup WNS 30.8 ps, slow hold WNS 26.8 ps, fast hold WNS 1.2 ps
   after hold repair: func mode: slow setup WNS 30.8 ps, slow hold WNS 29.3 ps, fast hold WNS 11.0 ps
   before: capture mode: slow setup WNS 489.9 ps, slow hold WNS 29.3 ps, fast hold WNS 3.8 ps
   after hold repair: capture mode: slow setup WNS 489.9 ps, slow hold WNS 32.6 ps, fast hold WNS 12.0 ps
   routing 2157 nets, 0 of them for pins without access point or broken, 54 ending on a pin at a cell edge
   touch-up round 2 on the routed layout, extracted
   before: func mode: slow setup WNS 30.9 ps, slow hold WNS 32.6 ps, fast hold WNS 10.3 ps
   before: capture mode: slow setup WNS 489.9 ps, slow hold WNS 32.6 ps, fast hold WNS 10.3 ps
   nets to route again 0

Round 1 read 11.0 and 12.0 ps of hold at FF after its repair, with placement
estimates on the 386 and 676 hold buffers that it added, and round 2 read
10.3 ps in both modes on the routed, extracted result: 0.7 and 1.7 ps less.
Both are over the thresholds (9 and 10 ps), so round 2 changed nothing.

The final stage (driven by hand, with the same scripts) read:

.. code-block:: text

   stage final
   instances 273807, cells 117981 without fill, fill cells 155815
   cell area 16493.0 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 58.2%
   slow setup WNS 30.9 ps, TNS 0.0 ps; hold WNS 32.6 ps, TNS 0.0 ps
   fast setup WNS 349.7 ps, TNS 0.0 ps; hold WNS 10.3 ps, TNS 0.0 ps

``make check-clock-tree`` on the final layout, extracted, at SS with the
late derate: ``clk`` 325.5 ps of insertion and 48.3 ps of skew (clean-5:
349.1 and 66.5 ps), scan groups 308.3 to 322.5 ps and 30.1 to 43.9 ps; at FF
``clk`` 225.4 and 31.6 ps. The groups' means are 302.3, 300.6, 303.2 and
297.9 ps, 5.3 ps apart (1.4 ps on the ECO's figures before the ECO routed the
trunk nets of the swapped buffers again). The sign-off command did not run on
balance-2, whose clock-tree stage left out the balancing that the committed
flow has.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-5 (14 threads)
     - trials
   * - cts
     - 428 s
     - 679 s (balance-1, 8 threads)
   * - route-global
     - 2,417 s
     - about 1,000 to 1,500 s (4 to 6 threads)
   * - route
     - 6,466 s
     - 2,204 s (balance-2, 12 threads)
   * - eco
     - 2,125 s
     - 1,577 s (balance-2)
   * - touchup
     - 1,630 s
     - 1,540 s (balance-2, two rounds)
   * - own scripts after the final stage
     - 71 min
     - 30 min, five at a time (on clean-5's build)

Not done in these trials: the sign-off command, the committed flow from the
clock-tree stage to the end in one run, and a run at 14 threads.
