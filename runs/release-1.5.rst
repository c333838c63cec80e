Release 1.5
===========

Release 1.5 is the layout of run eco-result-1 (runs/eco-result-1.rst): the
MBIST result ECO on release 1.4's routed layout, whose sign-off run with
``--record`` gave SIGNOFF PASS with 28 checks.

On that build, at commit caa9418 (commit ffca45b with the ``runs/signoff.csv``
that eco-result-1's ``--record`` wrote and its scan-chain description, none
of which the build reads), the release run was

.. code-block:: text

   signoff run signoff/nlm.toml --release -j 12 --out build/signoff/release-1.5

from a checkout beside the locked limits, with ``build/`` linked to
eco-result-1's build folder, so that the lock check had them to compare. It
started at 19:10 UTC and took 46 minutes and ended with SIGNOFF PASS, with the pictures of the
final layout made beside it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  placement    4 of 4 items passed, 119 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 745 s
   PASS  macros       11 of 11 items passed, 919 s
   PASS  crossings    14 of 14 items passed, 925 s
   PASS  mutants      2 of 2 items passed, 1092 s
   PASS  electrical   25 of 25 items passed, 1285 s
   PASS  parasitics   3 of 3 items passed, 1287 s
   PASS  slack        84 of 84 items passed, 1298 s
   PASS  corners      17 of 17 items passed, 1300 s
   PASS  power        4 of 4 items passed, 1606 s
   PASS  gatesim      24 of 24 items passed, 1724 s
   PASS  ir           2 of 2 items passed, 2034 s
   PASS  drc          3 of 3 items passed, 2076 s
   PASS  rtl          7 of 7 items passed, 2381 s
   PASS  constrained  33 of 33 items passed, 2466 s
   PASS  exceptions   3 of 3 items passed, 2466 s
   PASS  clocks       50 of 50 items passed, 2466 s
   PASS  sdc          39 of 39 items passed, 2467 s
   PASS  routing      6 of 6 items passed, 2742 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=97750 cell_area_um2=16440 wire_length_um=8.5821e+05 power_mw=72.888 period_ns=1.176 setup_slack_ns=0.020755 hold_slack_ns=0.01051 ...
   SIGNOFF PASS nlm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's release flag is set, and no check was left out (its list of
checks not run is empty). The main figures equal eco-result-1's sign-off run:
setup slack +20.8 ps (func, SS), hold slack +10.5 ps (capture, FF) and
+11.7 ps (other modes, FF), IR drop 1.94% at 72.89 mW on the workload's steady
state, clock-pin slew 44.2 ps at TT, 0 drc and 0 router violations, cell area
16,440 um2. The goals (cell area at most 17,000 um2, power at most 73.0 mW,
IR drop at most 2.30%, setup at least 15 ps, hold at least 8 ps) all pass.
Release 1.4's clock goals (335 ps of insertion and 60 ps of skew for
``clk``) are not in the command's checks, and ``make check-clock-tree``
reads 335.8 ps and 60.5 ps, both missed (README, Status).

At a release only the locked testbench counts for mutants. It catches 28 of
the 30 drawn mutants (93.3%) and 18 of 20 (90.0%) of the control class, with
the survivors of release 1.4: the mutant that keeps ``read_hold`` low (9),
which the extra read-hold bench catches outside a release, the inverted clock
at the CLK pin of ``front.window.frame[0].pair[2].staging_gate.gate`` (16),
and the two control mutants in ``out.row_closes`` (91) and
``aggregate.row_rest`` (97) that the README describes.

GDS: ``build/flow/final/nlm.gds``, SHA-256
835a4a2bee0b42150ff538223de09854d3d7a9da08ad4eff3e0b9df1e07ccc2a.
