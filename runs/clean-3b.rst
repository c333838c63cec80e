Release 1.1 layout: clean-3 resumed from the ECO (clean-3b)
==========================================================

Run clean-3b is ``make signoff THREADS=14`` in a fresh clone of commit
87b497a beside the locked limits, whose ``build/`` held a copy of run clean-3's
stages from synthesis to detailed routing (file times kept). Commit 87b497a
changes only ``flow/eco.tcl`` against clean-3's f68bdf3, so the stage stamps
(the SHA-256 of each stage's inputs) matched up to the route stage and make
ran the ECO, the touch-up, the final stage, the sign-off command (run
signoff-10) and every own script. Since every stage before the ECO has the
same inputs and the same thread count, these stages are the ones that a clean
run of 87b497a repeats; a clean run of that commit has not been made.

.. code-block:: text

   SIGNOFF PASS nlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every step passed

It started at 15:26 UTC beside clean-3's last stages. Its first pass stopped in
the touch-up's routing: the router was killed for memory at 16:19 while
clean-3's sign-off command ran (the log ends at 80% of the first optimization
iteration, about 21 GB). ``make signoff`` was started again in the same clone
at 16:32 and resumed at the touch-up's extraction. Before its sign-off command
started, the clone moved to commit 67a607f, which empties ``signoff/pending``
and changes no flow input. It ended at 17:47 UTC.

Stage times: eco (extract 75, repair 238, capture 253, setup 142, route 973)
1,681 s; touch-up (extract 93, func 184, capture 362, route 1,036) 1,675 s;
final and gds 231 s; the sign-off command beside the own scripts about 40 min.

The ECO
-------

.. code-block:: text

   eco, on the extracted routed layout: slow setup -22.9 ps, TNS -62.1 ps; fast hold -2.7 ps
   slew: 500 pins over 288 ps, 40 drivers sized up, 24 pins over after
   (clean-3: 35 drivers sized up, 62 pins over after)
   after capture-mode repair, mission mode: slow setup 21.9 ps, fast hold 8.4 ps
   touchup: capture mode fast hold 7.9 ps, repaired to 12.0 ps (471 hold buffers); 1,982 nets routed
   stage final: 114,110 cells without fill, 156,126 fill; 16,168.4 um2; slow setup +21.8 ps; fast hold +8.6 ps

The ECO took five scan flops from ``SDFHx1`` to ``SDFHx2``, among them
``front.window.bank[3].value[49]_reg``, whose net held clean-3's six slew
misses. The worst pin after the sizing read 307 ps at SS against the 288 ps
margin and the 320 ps limit, and sign-off's electrical check passed all 25
items.

Sign-off (signoff-10) and own scripts
-------------------------------------

All 28 applicable checks passed, the lock (3 of 3) and the goals (8 of 8)
included. Every own script passed: the clock tree in func and shift at SS and
FF, the scan chains and the shift simulation (16 chains of 1,055 and 1,056
flops), the reset simulations, shift IR, the SLVT share, starting utilization
and chain balance, the shift exceptions, the MBIST simulation on the final
netlist and the views (Liberty arcs within 0.50 ps at SS and FF).
``--record`` wrote ``runs/signoff.csv``, which is committed as the record of
release 1.1.

Release 1.0 against 1.1
-----------------------

Release 1.0 is run clean-1 (signoff-7); release 1.1 is this run (signoff-10).
Clock figures are the own clock script's at SS with the 5% derate, from the
clock port buffer's input; the rest are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (clean-1)
     - Release 1.1 (clean-3b)
   * - cells without fill (flow)
     - 141,687
     - 114,110
   * - standard-cell area, sign-off (flow)
     - 18,987 um2 (19,212)
     - 15,943 um2 (16,168)
   * - power on the workload at SS
     - 75.49 mW
     - 71.91 mW
   * - of it clock network
     - 8.60 mW
     - 6.80 mW
   * - of it the other standard cells
     - 16.92 mW
     - 15.14 mW (registers 7.84, logic 7.30)
   * - macros
     - 49.97 mW
     - 49.97 mW
   * - functional IR drop, VDD / VSS
     - 2.39% / 2.10%
     - 1.94% / 1.64%
   * - functional IR drop, own maps, VDD / VSS
     - 2.25% / 1.94%
     - 1.82% / 1.47%
   * - shift IR drop, VDD / VSS
     - 1.02% / 0.91%
     - 0.82% / 0.72%
   * - setup func and mbist, SS / TT / FF
     - +10.3 / +236.3 / +347.1 ps
     - +21.8 / +224.7 / +334.3 ps
   * - setup shift and capture, SS / TT / FF
     - +524.8 / +599.2 / +645.1 ps
     - +504.2 / +601.4 / +653.3 ps
   * - hold func, mbist and shift, SS / TT / FF
     - +34.3 / +18.9 / +8.6 ps
     - +32.0 / +18.5 / +11.4 ps
   * - hold capture, SS / TT / FF
     - +34.3 / +18.9 / +8.6 ps
     - +32.0 / +18.5 / +9.7 ps
   * - clk insertion, skew
     - 333.9 ps, 52.9 ps
     - 330.3 ps, 50.1 ps
   * - scan_clk0 insertion, skew
     - 331.2 ps, 36.8 ps
     - 327.7 ps, 37.4 ps
   * - scan_clk1 insertion, skew
     - 323.3 ps, 45.0 ps
     - 325.0 ps, 47.1 ps
   * - scan_clk2 insertion, skew
     - 314.5 ps, 36.1 ps
     - 315.7 ps, 36.8 ps
   * - scan_clk3 insertion, skew
     - 318.8 ps, 36.9 ps
     - 314.2 ps, 36.6 ps
   * - clock-pin slew at TT, port skew
     - 31.3 ps, 27.8 ps
     - 37.9 ps, 27.5 ps
   * - wire length
     - 969,855 um
     - 836,182 um
   * - verdict
     - SIGNOFF PASS (27 checks; lock N/A)
     - SIGNOFF PASS (28 checks, lock included)

At FF the clocks read clk 230.7 ps and 36.1 ps of skew, and the scan groups
218.8 to 228.6 ps and 23.8 to 32.4 ps.

Cells by class on the final layout (``scripts/area_classes.tcl``), against
release 1.0 (run recovery-1) and clean-2:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - clean-2
     - Release 1.1 (clean-3b)
   * - gain buffers
     - 23,283 cells, 2,207.0 um2
     - none
     - none
   * - ``scan_en`` and ``tap_trst_n`` trees
     - none
     - 396 cells, 38.8 um2
     - 406 cells, 53.3 um2
   * - global placement's buffers
     - 5,681 cells, 706.4 um2
     - 5,153 cells, 430.4 um2
     - 5,153 cells, 431.6 um2
   * - hold buffers
     - 13,257 cells, 966.4 um2
     - 8,256 cells, 601.9 um2
     - 9,099 cells, 663.4 um2
   * - slew and wire repair
     - 70 cells, 15.1 um2
     - 1,153 cells, 308.5 um2
     - 522 cells, 119.3 um2
   * - timing repair
     - 541 cells, 42.9 um2
     - 97 cells, 7.8 um2
     - 101 cells, 8.2 um2
   * - clock cells
     - 2,006 cells, 553.8 um2
     - 2,006 cells, 411.4 um2
     - 2,006 cells, 411.4 um2
   * - logic
     - 65,163 cells, 7,953.9 um2
     - 65,163 cells, 7,754.3 um2
     - 65,163 cells, 7,754.2 um2
   * - scan flops
     - 16,889 cells, 6,156 um2
     - 16,889 cells, 6,156 um2
     - 16,889 cells, 6,156.1 um2

The slew and wire repair fell from 1,153 to 522 cells once the trees stayed
out of the power recovery. The hold buffers grew by 843, most of them from
the touch-up's wider capture-mode margin (471 buffers).

Pictures from this run's final database: runs/images/clean3b_layout.png,
clean3b_clock.png, release11_layout_small.png (the README's picture until release 1.2), and the IR maps
clean3b_ir_func_VDD.png, clean3b_ir_func_VSS.png, clean3b_ir_shift_VDD.png
and clean3b_ir_shift_VSS.png.
