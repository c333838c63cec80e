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
