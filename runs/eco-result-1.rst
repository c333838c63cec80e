Release 1.5 layout: the MBIST result ECO on release 1.4's routed layout (eco-result-1)
=====================================================================================

Run eco-result-1 is ``make eco-result`` at commit 63e0fed and then ``make
signoff`` at commit 15bdac1 (which adds only files that no stage reads), both
with ``ECO_BASE=/var/cache/nlm-rel14/build/flow/touchup/nlm.odb THREADS=12``,
in a checkout whose build folder is a copy of run clean-7's (release 1.4). ``ECO_BASE`` is clean-7's touch-up database, the routed layout
before fill that clean-7's final stage read. Synthesis ran again on the new
RTL, and no stage between synthesis and the touch-up ran: the final stage
reads the ECO's layout instead of the touch-up's.

The ECO
-------

``flow/eco_patch.py`` copies the fan-in cones of the registers of the new
MBIST result crossing from the resynthesised netlist (97,761 cells) into a Tcl
patch, and ``flow/eco_result.tcl`` applies it:

.. code-block:: text

   eco_patch: 22 registers, 55 cells, 55 nets written to build/flow/eco-result/eco/patch.tcl
   renamed mbist.request_prev_reg to mbist.result_count[0]_reg
   renamed mbist.done_reg to mbist.result_count[1]_reg
   renamed tap.done_crossing.stage1_reg to tap.result_crossing.stage1[0]_reg
   renamed tap.done_crossing.stage2_reg to tap.result_crossing.stage2[0]_reg
   renamed tap.done_prev_reg to tap.result_seen[0]_reg
   patch: 60 cells created, 5 registers renamed, 2 new scan flops
   scan: mbist.tap_reset_sync.stage1_reg after mbist.result_count[1]_reg, ahead of mbist.bank\[4\].collar.fail_reg
   scan: mbist.tap_reset_sync.stage2_reg after mbist.settle[1]_reg, ahead of front.lane_a\[6\].lane.folded\[7\]_reg
   sweep: 61 cells removed
   nets to route again 113
   routing 143 nets, 0 of them for pins without access point or broken, 30 ending on a pin at a cell edge
   router violations 0
   eco-route 2237 s, 1 attempts

The registers that keep their flops are the two scan flops of the old done
path (now the count of finished runs, in chain 11 as before) and the TAP's
first done stages and ``done_prev`` (now bit 0 of the result synchronizer and
of the seen count). The three TAP flops of bit 1 are new, and the two stages
of the ``tap_trst_n`` synchronizer are new scan flops, one in chain 11 and one
in chain 10, which had 1,055 flops each, so every chain holds 1,055 or 1,056
flops. The new cells sit at the mean of the pins that they connect to and
were legalized with every other cell locked (largest move 2.6 um). The first
attempt stitched both synchronizer stages into chain 11, which would have made
it 1,057 flops long, and was stopped before its routing ended.

The touch-up's first round found nothing to repair, so the layout is the
ECO's routed one:

.. code-block:: text

   before: func mode: slow setup WNS 20.8 ps, slow hold WNS 32.3 ps, fast hold WNS 11.5 ps
   before: capture mode: slow setup WNS 512.1 ps, slow hold WNS 32.3 ps, fast hold WNS 10.5 ps
   touch-up round 1 timing 730 s
   touch-up round 1 changed nothing

.. code-block:: text

   stage final
   instances 276205, cells 120187 without fill, fill cells 156007
   cell area 16665.1 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 58.5%
   slow setup WNS 20.8 ps, TNS 0.0 ps; hold WNS 32.3 ps, TNS 0.0 ps
   fast setup WNS 381.8 ps, TNS 0.0 ps; hold WNS 11.5 ps, TNS 0.0 ps
   group 2: 4230 sinks, latency 314.2 to 359.9 ps (mean 339.3), skew 45.7 ps
   clk: 16906 sinks, insertion delay 359.9 ps, skew 60.5 ps (slow corner, with derates)

Before the routing, ``signoff run --only equiv,rtl,crossings,structure`` on
the patched, unrouted database (with the final stage's net renaming done in a
scratch session) passed: equiv 6 of 6, rtl 7 of 7, crossings 14 of 14,
structure 7 of 7.

Stage times: synthesis 554 s, patch 43 s, routing 2,237 s, touch-up 731 s,
final stage 394 s and GDS 35 s, 66 minutes in all.

Own scripts
-----------

``make signoff`` ran the own scripts beside a sign-off command that stopped at
once (``--release`` and ``--record`` together are refused: "CI and releases
compare figures with the record; write it in a run of your own"). Every own
script passed except the scan-exit simulation on the final netlist:

.. code-block:: text

   [sequence] FAIL sequence: count 01 loaded, core flags 1110011011011 after the core reset, MBIST_STATUS 175f
   [no_reset] FAIL no core reset: count 11 loaded, core flags 1110011011011 before the TAP release, MBIST_STATUS 175f

The bench left ``scan_en`` high after its last shift in those two cases, so
the chains went on shifting in mission mode. Its RTL branch has no chains and
passed. Commit ffca45b drops ``scan_en`` after the load, as a tester does,
and the netlist simulation then passed (below). The other figures:

.. code-block:: text

   PASS clk_insertion: 335.8 ps derated at front.slot_b.row[5].value[83]_reg/CLK, at most 350 ps (nominal 319.8 ps)
   PASS clk_skew: 60.5 ps derated, at most 80 ps (nominal 57.6 ps)
   PASS clk_insertion: 238.5 ps derated at loader.ready_reg/CLK (FF)
   PASS clk_skew: 52.4 ps derated (FF)
   PASS chain_balance: lengths 1055 to 1056 flops, at most one apart
   PASS slvt_share: 1.76% of 112467 instances are SLVT, at most 28%
   FIGURE ir_func_VDD 1.82% (11.4 mV) at (194.6, 89.5), at most 2.4% (judged by sign-off)
   FIGURE ir_func_VSS 1.47% (9.3 mV) at (142.1, 198.2), at most 2.4% (judged by sign-off)
   PASS ir_shift_VDD: 0.83% (5.2 mV), PASS ir_shift_VSS: 0.73% (4.6 mV)
   PASS reset_sim: no control output or control register unknown after reset
   scan shift simulation: PASS (51484 bits checked, 0 captured bits unknown)
   x check: unknown flops after each capture: 0 (zeros), 0 (ones), 0 (random)
   x check (bad case): 444 (zeros), 1900 (ones), 1236 (random)
   mbist simulation: PASS
   check_spares: PASS (191 clusters, worst 16.12 to 16.42 um)
   check_views: PASS (stream arcs within 0.51 ps at SS and FF)

The scan-exit simulation of the final netlist at commit ffca45b, run by hand
(``tests/scan_exit/run.sh build/flow/final/nlm.v build/owncheck/scan-exit/netlist
build/flow/dft/scan_chains.txt``), passed:

.. code-block:: text

   [sequence] PASS sequence: count 01 loaded, core flags 0000000000000 after the core reset, MBIST_STATUS 0000
   [no_reset] PASS no core reset: count 11 loaded, core flags 1111111111100 before the TAP release, MBIST_STATUS 0000
   [stale] PASS stale / PASS lead: MBIST_STATUS 0000
   [random] PASS random: seed 1056, count 10 loaded, MBIST_STATUS 0000
   scan exit simulation: PASS

The ``clk`` goals of release 1.4 (335 ps and 60 ps) are still missed, by
0.8 ps and 0.5 ps, through scan group 2 as in release 1.4.

Sign-off
--------

``signoff run signoff/nlm.toml -j 12 --record`` from the same checkout,
started by hand at 18:09 UTC after the refused start above, took 57 minutes
beside the CI rehearsal and the scan-exit simulation:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 342 s
   PASS  crossings    14 of 14 items passed, 848 s
   PASS  lvs          7 of 7 items passed, 1268 s
   PASS  power        4 of 4 items passed, 1550 s
   PASS  gatesim      24 of 24 items passed, 1630 s
   PASS  slack        84 of 84 items passed, 1839 s
   PASS  ir           2 of 2 items passed, 1981 s
   PASS  drc          3 of 3 items passed, 2190 s
   PASS  mutants      2 of 2 items passed, 2266 s
   PASS  rtl          7 of 7 items passed, 2510 s
   PASS  routing      6 of 6 items passed, 3054 s
   PASS  clocks       50 of 50 items passed, 3408 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=97750 cell_area_um2=16440 wire_length_um=8.5821e+05 power_mw=72.888 setup_slack_ns=0.020755 hold_slack_ns=0.01051 ...
   SIGNOFF PASS nlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR drop 1.94% VDD and 1.65% VSS, hold at FF +10.5 ps in capture and +11.7 ps
in the other modes, +32.3 ps at SS, clock-pin slew 44.2 ps at TT, port skew
28.8 ps, 0 drc and 0 router violations. Mutants 96.7% (29 of 30, one proved
equivalent) and 90.0% of the control class, with the survivors of release
1.4. The [frozen] check is not configured, so the command does not compare
the layout with its start; the ECO's own figures above (60 cells added, 61
removed, 143 nets routed) stand in.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4 (clean-7)
     - release 1.5 (eco-result-1)
   * - setup at SS
     - +20.7 ps
     - +20.8 ps
   * - hold at FF, capture and other modes
     - +9.8 ps, +12.0 ps
     - +10.5 ps, +11.7 ps
   * - power, IR drop VDD / VSS
     - 72.88 mW, 1.94% / 1.65%
     - 72.89 mW, 1.94% / 1.65%
   * - cell area (sign-off), cells without fill
     - 16,438 um2, 120,188
     - 16,440 um2, 120,187
   * - ``clk`` insertion and skew at SS, derated
     - 336.4 ps, 61.3 ps
     - 335.8 ps, 60.5 ps

Not checked here: a clean ``make signoff`` of release 1.5's RTL without
``ECO_BASE``, and the own scripts other than the scan-exit simulation at
commit ffca45b (they ran at 15bdac1, whose scan-exit bench is the only
difference that the own scripts read).

CI rehearsal: ``.ci/run`` with an empty HOME in a clean clone of commit
ffca45b passed in 1,306 s (21 min 46 s), beside this sign-off run on 12
cores.

Pictures of the final layout (``make final-image``) and the own IR maps are
in ``runs/images/eco_result1_*.png``; ``runs/images/layout_small.png`` is this
layout, and release 1.4's is kept as ``release14_layout_small.png``.
