Release 1.3
===========

Release 1.3 is the layout of run clean-5 (runs/clean-5.rst): ``make signoff
THREADS=14`` of commit ea2909c from a clean checkout with an empty build
folder, resumed once at the route stage after a stop, which gave SIGNOFF PASS
with 28 checks and every own script passing.

On that build, at commit db094a5 (ea2909c with the ``runs/signoff.csv`` that
clean-5's ``--record`` wrote, clean-5's scan-chain description, and later
changes to documents and to the exit simulation's bench, none of which the
build reads), the release run was

.. code-block:: text

   signoff run signoff/nlm.toml --release -j 8 --out build/signoff/release-1.3

from a checkout beside the locked limits, so that the lock check had them to
compare. It started at 10:56:12 UTC and took 45 min 32 s (exit 0), beside the
last own scripts of clean-5:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 958 s
   PASS  slack        84 of 84 items passed, 1147 s
   PASS  ir           2 of 2 items passed, 1997 s
   PASS  gatesim      24 of 24 items passed, 2291 s
   PASS  clocks       50 of 50 items passed, 2500 s
   PASS  drc          3 of 3 items passed, 2588 s
   PASS  rtl          7 of 7 items passed, 2641 s
   PASS  mutants      2 of 2 items passed, 2703 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=16303 wire_length_um=8.5103e+05 power_mw=71.813 period_ns=1.176 setup_slack_ns=0.014073 hold_slack_ns=0.005725 ...
   SIGNOFF PASS nlm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's release flag is set, and no check was left out (its list of
checks not run is empty). The main figures equal clean-5's sign-off run:
setup slack +14.1 ps (func, SS), hold slack +5.7 ps (capture, FF) and
+11.6 ps (other modes, FF), IR drop 1.94% at 71.81 mW, clock-pin slew 37.4 ps
at TT, port skew 22.7 ps, 0 drc and 0 router violations, cell area
16,303 um2. The goals (cell area at most 17,000 um2 with the spares, power at
most 73.0 mW, IR drop at most 2.30%, setup at least 10 ps, hold at least 5 ps)
all pass.

At a release only the locked testbench counts for mutants. It catches 28 of
the 30 drawn mutants (93.3%) and 90.0% of the control class. The survivors
are the mutant that keeps ``read_hold`` low (9), which the extra read-hold
bench catches outside a release, an inverted clock at the CLK pin of
``front.window.frame[0].pair[2].staging_gate.gate`` (16), and, in the control
class, ``row_index[1] == beat_next`` stuck at 0 in ``out.row_closes`` (91).
Survivors 16 and 91 also survive the extra bench of this commit.

The released GDS is ``build/flow/final/nlm.gds`` of that build, SHA-256
``461c67da5653ad2edb25ffd74afd1a11d7a0097ea28504706e297ee8837a1174``,
the same file as ``build/flow/handoff/nlm.gds``. The views are those that
clean-5's ``make handoff`` wrote and ``make check-views`` compared (311 signal
pins on their edges, Liberty arcs within 0.37 ps at SS and FF).

Not applicable, with the command's reasons: frozen (the configuration
freezes nothing), antenna (the kit has no antenna rules), rebuilt (no
committed view is listed), levels (no hardened block), faults (no
``[[fault]]`` is listed).
