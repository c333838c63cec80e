Release 1.4
===========

Release 1.4 is the layout of run clean-7 (runs/clean-7.rst): ``make signoff
THREADS=14`` in a fresh clone with an empty build folder, of commit 0501245 on
stages up to DFT that commit 1dd57b1 made with the same inputs, resumed once at
the touch-up after a stop by hand. It gave SIGNOFF PASS with 27 checks and
every own script passing.

On that build, at commit be4e343 (0501245 with the ``runs/signoff.csv`` that
clean-7's ``--record`` wrote, clean-7's scan-chain description, the goals of
setup and hold raised to release 1.4's 15 ps and 8 ps, and earlier changes to
documents and run records, none of which the build reads), the release run was

.. code-block:: text

   signoff run signoff/nlm.toml --release -j 8 --out build/signoff/release-1.4

from a checkout beside the locked limits, with ``build/`` linked to clean-7's
build folder, so that the lock check had them to compare. It started at
09:52 UTC and took about 56 minutes (exit 0), with scratch timing sessions of
two threads beside it:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 666 s
   PASS  slack        84 of 84 items passed, 1393 s
   PASS  power        4 of 4 items passed, 1504 s
   PASS  ir           2 of 2 items passed, 2340 s
   PASS  gatesim      24 of 24 items passed, 2497 s
   PASS  clocks       50 of 50 items passed, 3080 s
   PASS  routing      6 of 6 items passed, 3238 s
   PASS  mutants      2 of 2 items passed, 3344 s
   PASS  rtl          7 of 7 items passed, 3431 s
   PASS  drc          3 of 3 items passed, 3438 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=16438 wire_length_um=8.5704e+05 power_mw=72.883 period_ns=1.176 setup_slack_ns=0.020702 hold_slack_ns=0.009845 ...
   SIGNOFF PASS nlm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's release flag is set, and no check was left out (its list of
checks not run is empty). The main figures equal clean-7's sign-off run:
setup slack +20.7 ps (func, SS), hold slack +9.8 ps (capture, FF) and
+12.0 ps (other modes, FF), IR drop 1.94% at 72.88 mW on the workload's steady
state, clock-pin slew 44.2 ps at TT, port skew 30.3 ps, 0 drc and 0 router
violations, cell area 16,438 um2. The goals (cell area at most 17,000 um2 with
the spares, power at most 73.0 mW, IR drop at most 2.30%, setup at least
15 ps, hold at least 8 ps) all pass. The clock goals of release 1.4 (335 ps
of insertion and 60 ps of skew for ``clk``) are not in the command's checks,
and ``make check-clock-tree`` reads 336.4 ps and 61.3 ps, both missed
(README, Status).

At a release only the locked testbench counts for mutants. It catches 28 of
the 30 drawn mutants (93.3%), with one more proved equivalent
(``entry_slot + 3'd1 == m[2:0]`` stuck at 0 in ``aggregate.entry_cover``), and
18 of 20 (90.0%) of the control class. The survivors are the mutant that keeps
``read_hold`` low (9), which the extra read-hold bench catches outside a
release, an inverted clock at the CLK pin of
``front.window.frame[0].pair[2].staging_gate.gate`` (16), and, in the control
class, ``row_index[1] == beat_next`` stuck at 0 in ``out.row_closes`` (91) and
``aggregate.pick_go`` stuck at 1 in ``aggregate.row_rest`` (99).

The released GDS is ``build/flow/final/nlm.gds`` of that build, SHA-256
``0b0e310e3b431654540c053a4bdf327aea3598829ca5cd080532e2235fb569ab``,
the same file as ``build/flow/handoff/nlm.gds``. The views are those that
clean-7's ``make handoff`` wrote and ``make check-views`` compared (311 signal
pins on their edges, Liberty arcs within 0.50 ps at SS and 0.51 ps at FF).
