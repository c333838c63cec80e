Release 1.1
===========

Release 1.1 is the layout of run clean-3b (runs/clean-3b.rst): ``make
signoff`` in a clone of commit 87b497a on the stages of the clean run clean-3
(commit f68bdf3) up to detailed routing, which gave SIGNOFF PASS (signoff-10)
with every own script passing. Commit 87b497a changes only the ECO against
f68bdf3.

On that build, at commit 814648b (87b497a with an empty pending list and the
``runs/signoff.csv`` that clean-3b's ``--record`` wrote), the release run was

.. code-block:: text

   signoff run signoff/nlm.toml --release -j 14 --out build/signoff/release

from a checkout beside the locked limits, so that the lock check had them to
compare. It started at 17:48:26 UTC and took 32 min 8 s (exit 0):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       50 of 50 items passed
   PASS  electrical   25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=15943 wire_length_um=8.3618e+05 power_mw=71.906 period_ns=1.176 setup_slack_ns=0.021849 hold_slack_ns=0.009667 ...
   SIGNOFF PASS nlm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's release flag is set, and no check was left out (its list of
checks not run is empty). The main figures equal signoff-10's: setup slack
+21.8 ps (func, SS), hold slack +9.7 ps (capture, FF) and +11.4 ps (other
modes, FF), IR drop 1.94% on VDD and 1.64% on VSS at 71.91 mW, clock-pin slew
37.9 ps at TT, port skew 27.5 ps, 0 drc and 0 router violations, cell area
15,943 um2. The goals of the release (cell area at most 17,000 um2, power at
most 73.0 mW, IR drop at most 2.30%, setup at least 10 ps, hold at least 5 ps)
all pass.

The released GDS is ``build/flow/final/nlm.gds`` of that build, SHA-256
``4bf5e46dd9efb74007f795f2696910f27d241722c1f51e6cc7171ba94971c17e``; the
views are those that clean-3b's ``make handoff`` wrote and
``make check-views`` compared (Liberty arcs within 0.50 ps at SS and FF).

Not applicable, with the command's reasons: frozen (the configuration
freezes nothing), antenna (the kit has no antenna rules), rebuilt (no
committed view is listed), levels (no hardened block), faults (no
project-specific fault is listed).

Open, none failing: no clean ``make signoff`` from synthesis has been made of
commit 87b497a or later (clean-3b reused clean-3's stages before the ECO,
whose inputs the commit does not change).
