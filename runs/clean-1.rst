Clean make signoff (clean-1)
============================

Run clean-1 is one ``make signoff THREADS=14`` in a fresh clone of commit
3c63793, with ``build/`` linked to an empty folder. It ran every stage from
synthesis to GDS, the sign-off command (run signoff-7) and every own script,
and ended with

.. code-block:: text

   SIGNOFF PASS nlm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   make signoff: every step passed
   real    165m6.629s

It started at 18:42:49 UTC and took 2 h 45 min on 15 cores; the stages to GDS
add up to 8,031 s (2 h 14 min). It is the source of the figures in the README
and in the runs table.

The clone stood in a folder with no locked limits beside it, so the sign-off
command found nothing to compare for its lock check and reported it as N/A.
The release run (runs/release-1.0.rst) read the same build
from a checkout of the same commit beside the locked limits, and its lock
check passed (2 of 2 items). ``--record`` wrote ``runs/signoff.csv``, which is
committed as written.

Stage times
-----------

Every stage on 14 threads, from the log of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - route-6 (reused or run in parts)
   * - synth
     - 199 s
     - 266 s
   * - floorplan
     - 13 s
     - 15 s
   * - pdn
     - 80 s
     - 109 s
   * - scan
     - 14 s
     - 16 s
   * - place
     - 1,186 s
     - 1,720 s (8 threads, route-5)
   * - images
     - 60 s
     - 73 s
   * - dft
     - 23 s
     - 30 s
   * - cts
     - 529 s
     - 610 s
   * - route-global
     - 527 s
     - 661 s
   * - route
     - 2,963 s
     - 3,592 s
   * - eco (extract 58, repair 145, capture 194, setup 112, route 743)
     - 1,252 s
     - 1,378 s
   * - touchup (extract 60, func 117, capture 140, route 681)
     - 998 s
     - 1,148 s
   * - final and gds
     - 187 s
     - 192 s
   * - sign-off command beside the own scripts, MBIST simulation and views
     - about 31 min (the command: 1,861 s)
     - 34 min

Both ECO routes ran once: no DRT-1231 stop.

Flow figures by stage
---------------------

From the stage summaries in the log (slow corner with the derates, mission
mode unless named; the flow's own timing, not sign-off's):

.. code-block:: text

   stage cts:      137,161 cells, 18,875.0 um2, 62.9%; slow setup -1.4 ps, TNS -2.7 ps; fast hold 13.2 ps
   route-global:   before repair slow setup -37.4 ps, TNS -2,464.8 ps
                   after repair  slow setup +10.1 ps; fast hold 15.0 ps; 137,698 cells
   route:          0 router violations; global-route overflow 0/0/0, usage 26.51%
   eco, on the extracted routed layout:
                   slow setup 10.5 ps, slow hold 34.8 ps, fast hold 3.9 ps
                   clock pins: worst slew 35.2 ps at SS; 0 nets with pins over 60 ps
                   slew: 51 pins over 288 ps, 4 drivers sized up
                   capture mode: fast hold -1.5 ps; 152 cells added, 4 resized
                   after it, mission mode: slow setup 10.5 ps, fast hold 10.0 ps
                   routing 413 nets (99 ending on a pin at a cell edge); router violations 0
   touchup:        func: slow setup 10.3 ps, slow hold 34.3 ps, fast hold 8.6 ps
                   capture: slow setup 521.2 ps, fast hold 8.6 ps; nothing under 2 ps
                   routing 46 nets; router violations 0
   stage final:    141,687 cells without fill, 147,124 fill; 19,212.1 um2; 63.6%
                   slow setup +10.3 ps; fast hold +8.6 ps

Up to the global route these are route-6's figures to the tenth of a
picosecond (route-6's placement came from route-5 on 8 threads); from the
detailed route on they differ by a few picoseconds and a few hundred cells.

Sign-off (signoff-7)
--------------------

``signoff run signoff/nlm.toml -j 8 --record``, 1,861 s:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       50 of 50 items passed
   PASS  electrical   25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   ir drop/VDD 2.3867 % (at most 2.4), 15 mV at L1.macro (194.641, 89.52)
   ir drop/VSS 2.0984 % (at most 2.4), 13.2 mV at L0.macro (167.911, 89.136)

Setup and hold slack from the report's figures (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.3
     - +236.3
     - +347.1
     - +34.3
     - +18.9
     - +8.6
   * - shift
     - +524.8
     - +599.2
     - +645.1
     - +34.3
     - +18.9
     - +8.6
   * - capture
     - +524.8
     - +599.2
     - +645.1
     - +34.3
     - +18.9
     - +8.6
   * - mbist
     - +10.3
     - +236.3
     - +347.1
     - +34.3
     - +18.9
     - +8.6

Other figures: clock-pin slew 31.3 ps at TT (limit 60); port skew 27.8 ps
(capture, scan_clk1; clk 19.7 ps against 58.8); power 75.49 mW on the workload
at SS (macros 49.97 mW, clock 8.60 mW); cell area 18,987 um2 by sign-off's
count, 133,967 placed cells, wire length 969,855 um, 0 router violations and 0
drc violations in the judged windows.

Own scripts
-----------

All from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock tree, func, SS with the derate (nominal)
     - PASS: clk insertion 333.9 ps (318.0), skew 52.9 ps (50.4)
   * - clock tree, func, FF
     - PASS: clk insertion 234.6 ps (223.5), skew 36.9 ps (35.2)
   * - clock tree, shift, SS with the derate (nominal)
     - PASS: scan_clk0 331.2 ps (315.4), skew 36.8 (35.0); scan_clk1 323.3 (307.9), 45.0 (42.9); scan_clk2 314.5 (299.5), 36.1 (34.3); scan_clk3 318.8 (303.6), 36.9 (35.1)
   * - clock tree, shift, FF
     - PASS: scan_clk0 232.4 ps (221.4), skew 24.8 (23.6); scan_clk1 227.5 (216.7), 32.1 (30.6); scan_clk2 219.6 (209.2), 23.9 (22.7); scan_clk3 223.7 (213.0), 27.1 (25.8)
   * - scan chains and shift simulation
     - PASS: 16 chains of 1,055 and 1,056 flops, 50,301 bits checked
   * - reset simulation, RTL and final netlist
     - PASS: no control output or control register unknown after reset
   * - shift IR, with the shift simulation's activity
     - PASS: VDD 1.02%, VSS 0.91% (limit 3%)
   * - functional IR maps (the limit is judged by sign-off)
     - VDD 2.25%, VSS 1.94% at the workload's activity
   * - SLVT share
     - PASS: 1.50% of 133,967 instances
   * - starting utilization and chain balance
     - PASS: 52.83%; 16 chains, lengths one apart
   * - shift exceptions
     - PASS: 16,889 scan-flop SE pins and 486 clock-gate SE pins held at 1, 11 macro CE pins at 0
   * - MBIST simulation, final netlist, zero-delay
     - PASS: IDCODE, clean run, a fault in each of the 11 macros, core resets (23 cases)
   * - views
     - PASS: LEF pins and sides; Liberty arcs within 0.52 ps of the block at SS and at FF

Pictures: runs/images/clean1_layout.png (final routed layout),
clean1_clock.png (clock nets), release10_layout_small.png (the README's picture until release 1.1), and the
IR maps clean1_ir_func_VDD.png, clean1_ir_func_VSS.png,
clean1_ir_shift_VDD.png and clean1_ir_shift_VSS.png, all from this run's
final database by ``make final-image`` and the IR scripts.

Open after this run
-------------------

- Functional IR drop 2.39% on VDD at L1 against 2.4%: 0.01 point of margin.
- Setup slack +10.3 ps at SS and hold +8.6 ps at FF: within 1% of the period.
- The sign-off run judged the lock as N/A (see above); the release run judged it.
