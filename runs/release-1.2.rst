Release 1.2
===========

Release 1.2 is the layout of run x-bounding-2 (runs/x-bounding-2.rst): release
1.1's routed database before fill, with the X-bounding ECO of commit 57dca2c
(``make x-bounding``), whose sign-off (``signoff run
signoff/nlm_x_bounding.toml --record``) gave SIGNOFF PASS with 29 checks.

On that build, at commit efad63c (57dca2c with the ``runs/signoff.csv`` rows
that the ``--record`` run wrote, and document changes not yet committed in the
working tree), the release run was

.. code-block:: text

   signoff run signoff/nlm_x_bounding.toml --release -j 8 --out build/signoff/release-1.2

from a checkout beside the locked limits, so that the lock check had them to
compare. It started at 00:07:48 UTC and took 55 min 36 s (exit 0), beside the
last steps of run clean-4 and the own scripts of release 1.2:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 628 s
   PASS  equiv        6 of 6 items passed, 478 s
   PASS  electrical   25 of 25 items passed, 1761 s
   PASS  slack        84 of 84 items passed, 1778 s
   PASS  ir           2 of 2 items passed, 1920 s
   PASS  gatesim      24 of 24 items passed, 2595 s
   PASS  drc          3 of 3 items passed, 3049 s
   PASS  mutants      2 of 2 items passed, 3148 s
   PASS  rtl          7 of 7 items passed, 3310 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=16056 wire_length_um=8.3949e+05 power_mw=71.944 period_ns=1.176 setup_slack_ns=0.021685 hold_slack_ns=0.008856 ...
   SIGNOFF PASS nlm_x_bounding: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report's release flag is set, and no check was left out (its list of
checks not run is empty). The main figures equal x-bounding-2's: setup slack
+21.7 ps (func, SS), hold slack +8.9 ps (capture, FF) and +12.0 ps (other
modes, FF), IR drop 1.94% on VDD and 1.64% on VSS at 71.94 mW, cell area
16,056 um2, 0 drc and 0 router violations. The goals (cell area at most
17,000 um2, power at most 73.0 mW, IR drop at most 2.30%, setup at least
10 ps, hold at least 5 ps) all pass. At a release only the locked testbench
counts for mutants, so the mutant that keeps ``read_hold`` low, which the
extra bench catches, is a survivor there, and 28 of the 30 drawn mutants are
caught.

Not applicable, with the command's reasons: antenna (the kit has no antenna
rules), rebuilt (no committed view is listed), levels (no hardened block),
faults (no ``[[fault]]`` is listed).

The released GDS is ``build/flow/x-bounding/final/nlm.gds`` of that build,
SHA-256 ``ff99394c199a727cb5dd68d0fdb027bd7bfeccaece90e4ff66154e5a46b2cced``.
The views are those that ``make handoff VIEW_BUILD=build/flow/x-bounding``
wrote from the ECO's final database, and ``make check-views`` compared them
with that database (311 signal pins on their edges, Liberty arcs within
0.50 ps at SS and FF).
