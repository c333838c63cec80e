Clean make signoff of release 1.1 (clean-2)
===========================================

Run clean-2 is one ``make signoff THREADS=14`` in a fresh clone of commit
1d9b30c, with ``build/`` linked to an empty folder and the locked limits
beside the clone, so that the sign-off command judged the lock in the same
run. It ran every stage from synthesis to GDS, the sign-off command (run
signoff-8) and every own script. Every own script passed, and the sign-off
command failed two checks, so release 1.1 is not signed off:

.. code-block:: text

   SIGNOFF FAIL nlm (not signed off): 26 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: failed: signoff
   real    222m27.514s

It started at 08:07 UTC and took 3 h 42 min on 15 cores. For its first 90
minutes it shared the machine with the rebuild of release 1.0 of run
recovery-1 (8 threads), and later with a CI rehearsal and the measurements
of that run, so its stage times are longer than a machine of its own would
give. ``--record`` wrote a ``runs/signoff.csv`` in the clone. It is not
committed, since the record stays release 1.0's until a run of release 1.1
passes.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-2
     - clean-1
   * - synth
     - 309 s
     - 199 s
   * - floorplan
     - 25 s
     - 13 s
   * - pdn
     - 117 s
     - 80 s
   * - scan
     - 18 s
     - 14 s
   * - place
     - 1,325 s
     - 1,186 s
   * - images
     - 65 s
     - 60 s
   * - dft
     - 27 s
     - 23 s
   * - cts
     - 262 s
     - 529 s
   * - route-global
     - 1,543 s
     - 527 s
   * - route
     - 4,868 s
     - 2,963 s
   * - eco (extract 61, repair 167, capture 212, setup 227, route 781)
     - 1,448 s
     - 1,252 s
   * - touchup (extract 64, func 122, capture 192, route 750)
     - 1,128 s
     - 998 s
   * - final and gds
     - 195 s
     - 187 s
   * - sign-off command beside the own scripts, MBIST simulation and views
     - about 35 min
     - about 31 min

The global-route stage now runs the power recovery (3,750 cells resized) and
a second setup repair, and the route stage's capture-mode hold repair had
2,121 endpoints to mend in place of 2,053, which together took most of the
extra time besides the shared machine.

Flow figures by stage
---------------------

From the stage summaries in the log (slow corner with the derates, mission
mode unless named; the flow's own timing):

.. code-block:: text

   stage place:    102,487 instances, 15,014.5 um2; slow setup +31.7 ps, TNS 0
   stage cts:      106,064 instances, 15,538.7 um2; slow setup +9.7 ps; fast hold 4.2 ps
                   1,542 hold buffers for 811 endpoints (margin 5 ps)
   route-global:   before repair slow setup -31.2 ps, TNS -440.2 ps
                   after repair, power recovery (3,750 cells resized) and repair again:
                   slow setup +15.0 ps; fast hold 10.0 ps; 107,713 instances, 15,598.9 um2
                   1,505 hold buffers (margin 10 ps)
   route:          capture-mode hold repair, 2,121 endpoints, worst -29.3 ps at L0's
                   addr_in[1] for a while, ended at +3.3 ps (RSZ-0064, margin 10 ps);
                   113,426 instances, 16,244.1 um2; 0 router violations; overflow 0/0/0
   eco, on the extracted routed layout:
                   slow setup -32.2 ps, TNS -435.7 ps; fast hold -8.2 ps
                   clock pins: worst slew 50.7 ps at SS; 0 nets with pins over 60 ps
                   mission mode: 243 hold buffers; capture mode: 462 cells added
                   setup repair by sizing: slow setup +15.8 ps, fast hold 9.6 ps
                   routing 1,050 nets; router violations 0
   touchup:        func: slow setup 12.3 ps, fast hold 9.6 ps
                   capture: fast hold 5.3 ps, repaired to 8.5 ps; routing 57 nets
   stage final:    113,884 cells without fill, 155,668 fill; 16,280.1 um2; 57.8%
                   slow setup +12.3 ps; fast hold +9.6 ps

The routed layout read 47 ps worse than the global routes in mission mode
(-32.2 ps against +15.0 ps), where release 1.0 read about the same (+10.5 ps
against +10.1 ps). Two causes add up. The power recovery left many paths
just above the 15 ps margin on the global routes, so the routing's spread
pushes some of them below zero. And the capture-mode repair of the route
stage, which times capture mode alone, added about 5,700 hold buffers, some
of them on mission-mode paths. The ECO's sizing took it back to +15.8 ps
without new buffers.

Sign-off (signoff-8)
--------------------

``signoff run signoff/nlm.toml -j 8 --record``, beside the own scripts. The
lock passed (3 of 3 items), judged in the same run. The two failures:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 44 pins over; worst front.window.frame[2].pair[3].window_gate.gate_part104/SE 0.3403 ns (at most 0.32)
         (the same 44 pins in shift, capture and mbist at SS; TT and FF pass, worst 0.2789 ns)
   FAIL  goals        7 of 8 items passed
         fail hold_slack_ns: 0.004458 (at least 0.005)
   PASS  ir           drop/VDD 1.9429 % (at most 2.4), 12.2 mV at L1.macro (194.641, 89.52)
                      drop/VSS 1.6398 % (at most 2.4), 10.3 mV at clock_B2 (142.128, 198.18)
   PASS  drc 3 of 3, lvs 7 of 7, slack 84 of 84, clocks 50 of 50, power 4 of 4

The slew misses are all on ``SE`` pins of clock gates that the clock-tree
stage copied (``gate_part*``, ``gate_group*``) and on two buffers of global
placement's repair. The copies take their ``SE`` from the net of the original
gate, which is now a leaf of the ``scan_en`` tree built at placement, so that
leaf's ``BUFx4f`` drives pins spread across the stripe. The ECO found 520
pins over its 288 ps margin on the routed layout but sized no driver: its
report prints instance names without the database's escapes, so every name
with a bracket failed the lookup and was skipped. That lookup is fixed in
``flow/eco.tcl`` after this run and has not been run yet. In release 1.0 the
gain buffers stood between the copies and ``scan_en``.

The hold goal missed by 0.54 ps in capture mode at FF. The touch-up stage read
5.3 ps there on its own extraction and repaired it to 8.5 ps, and sign-off
read 4.458 ps. Every other mode holds 9.6 ps at FF. The route stage's
capture-mode repair ended at +3.3 ps against its 10 ps margin (RSZ-0064).

Both misses stand in ``signoff/pending``, so the verdict of the same build
with them listed is SIGNOFF OPEN.

Release 1.0 against 1.1
-----------------------

Release 1.0 is run clean-1 (signoff-7), release 1.1 is this run (signoff-8).
Clock figures are the own clock script's, at SS with the 5% derate, from the
clock port buffer's input; the rest are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (clean-1)
     - Release 1.1 (clean-2)
   * - cells without fill (flow)
     - 141,687
     - 113,884
   * - standard-cell area, sign-off (flow)
     - 18,987 um2 (19,212)
     - 16,055 um2 (16,280)
   * - power on the workload at SS
     - 75.49 mW
     - 71.90 mW
   * - of it clock network
     - 8.60 mW
     - 6.80 mW
   * - of it the other standard cells
     - 16.92 mW
     - 15.13 mW (registers 7.84, logic 7.30)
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
     - +12.3 / +237.6 / +341.4 ps
   * - setup shift and capture, SS / TT / FF
     - +524.8 / +599.2 / +645.1 ps
     - +504.1 / +601.3 / +653.2 ps
   * - hold func, mbist and shift, SS / TT / FF
     - +34.3 / +18.9 / +8.6 ps
     - +29.2 / +16.4 / +9.6 ps
   * - hold capture, SS / TT / FF
     - +34.3 / +18.9 / +8.6 ps
     - +29.2 / +16.4 / +4.5 ps
   * - clk insertion, skew
     - 333.9 ps, 52.9 ps
     - 334.6 ps, 56.4 ps
   * - scan_clk0 insertion, skew
     - 331.2 ps, 36.8 ps
     - 328.3 ps, 37.4 ps
   * - scan_clk1 insertion, skew
     - 323.3 ps, 45.0 ps
     - 332.0 ps, 47.1 ps
   * - scan_clk2 insertion, skew
     - 314.5 ps, 36.1 ps
     - 316.6 ps, 36.7 ps
   * - scan_clk3 insertion, skew
     - 318.8 ps, 36.9 ps
     - 312.9 ps, 37.3 ps
   * - clock-pin slew at TT, port skew
     - 31.3 ps, 27.8 ps
     - 37.9 ps, 27.7 ps
   * - wire length
     - 969,855 um
     - 840,704 um
   * - verdict
     - SIGNOFF PASS (27 checks; lock N/A)
     - SIGNOFF FAIL (26 passed, lock included; electrical and goals failed)

At FF the clocks read clk 235.4 ps and 42.2 ps of skew, and the scan groups
217.3 to 233.2 ps and 23.5 to 31.6 ps. The nominal figures at SS are clk
318.7 ps and 53.7 ps, scan groups 298.0 to 316.2 ps and 22.4 to 44.9 ps.

Cells by class on the final layout (``scripts/area_classes.tcl``), against
the rebuild of release 1.0 in run recovery-1:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - gain buffers
     - 23,283 cells, 2,207.0 um2
     - none
   * - ``scan_en`` and ``tap_trst_n`` trees
     - none
     - 396 cells, 38.8 um2
   * - global placement's buffers
     - 5,681 cells, 706.4 um2
     - 5,153 cells, 430.4 um2
   * - hold buffers
     - 13,257 cells, 966.4 um2
     - 8,256 cells, 601.9 um2
   * - slew and wire repair
     - 70 cells, 15.1 um2
     - 1,153 cells, 308.5 um2
   * - timing repair
     - 541 cells, 42.9 um2
     - 97 cells, 7.8 um2
   * - clock cells
     - 2,006 cells, 553.8 um2
     - 2,006 cells, 411.4 um2
   * - logic
     - 65,163 cells, 7,953.9 um2
     - 65,163 cells, 7,754.3 um2

The slew and wire repair grew from 70 to 1,153 buffers (615 of them
``BUFx16f``). The route stage's design repair after its capture-mode hold
repair found 581 slew violations and inserted 964 buffers in 577 nets, where
release 1.0's found 3. Which nets they were has not been traced yet.

Own scripts
-----------

Every own script of ``make signoff`` passed: clock tree in func and shift at
SS and FF (figures above), scan chains and the shift simulation (16 chains of
1,055 and 1,056 flops, 50,301 bits, 1,180 unknown captures listed), reset
simulation of the RTL and the final netlist, shift IR, SLVT share, starting
utilization and chain balance, shift exceptions, MBIST simulation on the
final netlist (23 cases), and the views (Liberty arcs within 0.38 ps at SS).

Pictures: runs/images/clean2_layout.png, clean2_clock.png,
and the IR maps clean2_ir_func_VDD.png, clean2_ir_func_VSS.png,
clean2_ir_shift_VDD.png and clean2_ir_shift_VSS.png, from this run's final
database by ``make final-image`` and the IR scripts.

Open after this run
-------------------

- Slew on 44 clock-gate ``SE`` pins, up to 0.3403 ns against 0.32 ns at SS.
- Hold 4.458 ps in capture at FF against the 5 ps goal.
- 964 buffers of the route stage's slew repair, not yet traced.
- Release 1.1 has had no ``signoff run --release``: it waits for a passing
  clean run.

