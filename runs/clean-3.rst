Clean make signoff of release 1.1, second try (clean-3)
=======================================================

Run clean-3 is one ``make signoff THREADS=14`` in a fresh clone of commit
f68bdf3, with ``build/`` linked to an empty folder and the locked limits
beside the clone, so that the sign-off command judged the lock in the same
run (sign-off run signoff-9). It ran every stage from synthesis to GDS, the
sign-off command and every own script. Every own script passed. The sign-off
command failed:

.. code-block:: text

   SIGNOFF FAIL nlm (not signed off): 26 passed; failed: goals; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: failed: signoff
   real    242m36.011s

It started at 12:48 UTC and took 4 h 03 min. It shared the 15 cores with a
second build through global routing for 45 minutes, a CI rehearsal, and from
the ECO stage on with run clean-3b, so its stage times are longer than a
machine of its own would give.

What changed against clean-2
----------------------------

Three changes, each from a cause found in clean-2's build:

- **Slew on the clock-gate copies' SE pins.** The clock-tree stage copies a
  clock gate for each subtap that holds eight or more of its registers, and
  each copy took its ``SE`` from the ``scan_en`` tree leaf of the original
  gate, which then drove pins across the stripe. The clock-tree stage now
  builds the ``scan_en`` tree again below the port's input buffer, with the
  copies among its loads: 17,379 loads, 397 earlier buffers removed, 404 tree
  buffers (``build/flow/reports/cts_fanout.rpt``).
- **964 buffers of the route stage's slew repair.** Traced on the global
  routes of a second build of the same flow: ``repair_timing -recover_power``
  had taken all 396 buffers of the ``scan_en`` and ``tap_trst_n`` trees down
  to ``BUFx2_R``, since their paths have three cycles, and the tree's leaves
  then reached about 640 ps of slew at SS, which the route stage's design
  repair mended with 512 resized cells and 964 buffers (615 of them
  ``BUFx16f``). The trees are now held out of the power recovery
  (``set_dont_touch`` around it), and slews and loads are repaired again right
  after it. In clean-3 that second repair found 217 slew violations left by
  the recovery's downsizing elsewhere (164 cells resized, 362 buffers in 211
  nets), and the route stage's repair found 6 (12 buffers).
- **Capture-mode hold at FF.** The touch-up repairs capture-mode hold where it
  is under 10 ps, to 12 ps (mission mode stays at 6 ps and 8 ps). In clean-3
  it read 7.9 ps, added 499 hold buffers and routed 1,981 nets again.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-3
     - clean-2
   * - synth
     - 238 s
     - 309 s
   * - floorplan, pdn, scan
     - 15 s, 107 s, 18 s
     - 25 s, 117 s, 18 s
   * - place
     - 1,271 s
     - 1,325 s
   * - images, dft
     - 67 s, 32 s
     - 65 s, 27 s
   * - cts
     - 275 s
     - 262 s
   * - route-global
     - 1,792 s
     - 1,543 s
   * - route
     - 4,762 s
     - 4,868 s
   * - eco (extract 69, repair 216, capture 278, setup 129, route 876)
     - 1,568 s
     - 1,448 s
   * - touchup (extract 64, func 132, capture 269, route 1,002)
     - 1,467 s
     - 1,128 s
   * - final and gds
     - 202 s
     - 195 s
   * - sign-off command beside the own scripts, MBIST simulation and views
     - about 41 min
     - about 35 min

Flow figures by stage
---------------------

From the stage summaries (slow corner with the derates, mission mode unless
named; the flow's own timing):

.. code-block:: text

   stage place:    102,487 instances, 15,014.5 um2; slow setup +31.7 ps, TNS 0
   stage cts:      106,055 instances, 15,534.3 um2; slow setup +10.0 ps; fast hold 4.2 ps
                   1,542 hold buffers for 811 endpoints (margin 5 ps)
   route-global:   before repair slow setup -30.1 ps, TNS -459.4 ps
                   recovery resized 3,295 cells; slew repair after it 362 buffers;
                   setup repair to +15.4 ps; 1,513 hold buffers (margin 10 ps)
                   after: slow setup +9.8 ps; fast hold 10.0 ps; 108,060 instances, 15,723.0 um2
   route:          capture-mode hold repair, 2,135 endpoints, ended at +4.6 ps
                   (RSZ-0064, margin 10 ps); 6 slew violations, 12 buffers;
                   112,828 instances, 16,072.2 um2; 0 router violations; overflow 0/0/0
   eco, on the extracted routed layout:
                   slow setup -22.9 ps, TNS -62.1 ps; fast hold -2.7 ps
                   slew: 500 pins over 288 ps, 35 drivers sized up, 62 pins over after
                   mission mode: 209 hold buffers; capture mode: 320 cells added, 55 resized
                   after: slow setup +21.9 ps, fast hold 8.4 ps; routing 849 nets, 0 violations
   touchup:        func: slow setup 21.9 ps, fast hold 8.6 ps
                   capture: fast hold 7.9 ps, repaired to 12.0 ps; routing 1,981 nets
   stage final:    114,107 cells without fill, 156,119 fill; 16,168.1 um2; 57.6%
                   slow setup +21.8 ps; fast hold +8.6 ps

The routed layout read 32.7 ps worse than the global routes in mission mode
(-22.9 ps against +9.8 ps), and the ECO's mission-mode repair brought it to
+21.9 ps.

Sign-off (signoff-9)
--------------------

.. code-block:: text

   FAIL  goals        8 of 9 items passed
         fail pending/hold_slack_ns: nothing fails under the pending row nlm:goals:hold_slack_ns: remove the row
   OPEN  electrical
         fail slew/func/SS: 6 pins over; worst place8947/A 0.3443 ns (at most 0.32), place8946/A 0.3429 ns (at most 0.32)
         (the same 6 pins in shift, capture and mbist at SS)
   PASS  ir           drop/VDD 1.943 % (at most 2.4), 12.2 mV at L1.macro (194.641, 89.52)
                      drop/VSS 1.639 % (at most 2.4), 10.3 mV at clock_B2 (142.128, 198.18)
   PASS  lock 3 of 3, drc 3 of 3, lvs 7 of 7, slack 84 of 84, clocks 50 of 50, power 4 of 4

Every figure goal now passes: the hold goal reads 9.683 ps in capture mode at
FF, so the goals check failed only on its stale pending row. The electrical
misses, listed as open under clean-2's pending row, are six pins of one net,
``_022141_``: the ``QN`` of the scan flop ``front.window.bank[3].value[49]_reg``
(``SDFHx1``), which drives four functional loads and a chain hop to the MBIST
collar (``mbist.bank[3].collar.word[48]_reg/SI``). None of clean-2's 44
``SE`` pins is over. The ECO read the net at 343 ps and did not size the flop,
since its sizing took only cells outside the dont-use list, where ``SDF*``
stands so that no repair adds a scan flop. From commit 87b497a the ECO may take
a scan flop to its stronger twin; run clean-3b repeats the stages from the ECO
on with it.

Figures
-------

Clock figures are the own clock script's at SS with the 5% derate; the rest
are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2
     - clean-3
   * - cells without fill (flow)
     - 113,884
     - 114,107
   * - standard-cell area, sign-off (flow)
     - 16,055 um2 (16,280)
     - 15,943 um2 (16,168)
   * - power on the workload at SS, of it clock
     - 71.90 mW, 6.80 mW
     - 71.91 mW, 6.80 mW
   * - functional IR drop, VDD / VSS (own maps)
     - 1.94% / 1.64% (1.82% / 1.47%)
     - 1.94% / 1.64% (1.82% / 1.47%)
   * - shift IR drop, VDD / VSS
     - 0.82% / 0.72%
     - 0.82% / 0.72%
   * - setup func and mbist, SS / TT / FF
     - +12.3 / +237.6 / +341.4 ps
     - +21.9 / +224.7 / +333.8 ps
   * - hold func, mbist and shift at FF; capture at FF
     - +9.6 ps; +4.5 ps
     - +11.4 ps; +9.7 ps
   * - clk insertion, skew
     - 334.6 ps, 56.4 ps
     - 330.3 ps, 50.1 ps
   * - scan groups insertion, skew
     - 312.9 to 332.0 ps, 36.7 to 47.1 ps
     - 314.2 to 327.7 ps, 36.6 to 47.1 ps
   * - wire length
     - 840,704 um
     - 836,115 um

``--record`` wrote a ``runs/signoff.csv`` in the clone. It is not committed:
the record is written again by run clean-3b.
