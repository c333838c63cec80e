Release 1.0
===========

Release 1.0 is the layout of run clean-1 (runs/clean-1.rst): one
``make signoff`` from a clean checkout of commit 3c63793 with an empty build
folder, which gave SIGNOFF PASS (signoff-7) with every own script passing.

On that commit and that build, ``runs/signoff.csv`` as clean-1's
``--record`` wrote it, the release run was

.. code-block:: text

   signoff run signoff/nlm.toml --release -j 14 --out build/signoff/release

from a checkout beside the locked limits, so that the lock check had them to
compare. It started at 21:29:00 UTC and took 26 min 14 s (exit 0):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       50 of 50 items passed
   PASS  electrical   25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS nlm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's release flag is set, and no check was left out (its list of
checks not run is empty). The main figures equal signoff-7's: setup slack
+10.3 ps (func, SS), hold slack +8.6 ps (FF), IR drop 2.39% at 75.49 mW,
clock-pin slew 31.3 ps at TT, port skew 27.8 ps, 0 drc and 0 router
violations, cell area 18,987 um2 in 133,967 placed cells.

The released GDS is ``build/flow/final/nlm.gds`` of that build, SHA-256
``36fa58a466d127bf1adb2970d25e3a58a642a6cfbf1460c3d5565fdfac951f3f``; the
views are those that clean-1's ``make handoff`` wrote and
``make check-views`` compared (Liberty arcs within 0.52 ps at SS and FF).

Not applicable, with the command's reasons: frozen (the configuration
freezes nothing), antenna (the kit has no antenna rules), rebuilt (no
committed view is listed), levels (no hardened block), faults (no
project-specific fault is listed).

Open items, none failing: the functional IR drop of 2.39% on VDD at SRAM L1
against 2.4%, and setup and hold slack of +10.3 ps and +8.6 ps, both under 1%
of the period.
