Release 1.2, first ECO: read-data gates with the hold inverter at their centroid (x-bounding-1)
================================================================================================

Run x-bounding-1 is the first ``make x-bounding`` (commit 04a7e2f) on a copy of run
clean-3b's stages (``cp -a``, file times kept), so that the ECO started from
release 1.1's routed database before fill. It measured the read paths of
release 1.1, found that a hold on ``scan_mode`` alone breaks the locked
testbench, built the ECO, and ended in a sign-off run that failed on one slew
pin and was then killed for memory. Run x-bounding-2 repeats the ECO with the
fix.

Read paths of release 1.1
-------------------------

``eco/x_bounding/read_paths.tcl`` on clean-3b's final database, extracted,
gives the worst slack of the paths through each macro's read data, from the
pins' own slacks.

.. code-block:: text

   $ make read-paths READ_FROM=build/flow
   read paths, func mode, build/flow/final/nlm.odb
   B0.macro   128 read bits  248 loads  setup SS    855.3 ps at B0.macro/rd_out[87]  hold FF    109.6 ps at B0.macro/rd_out[56]
   B1.macro   128 read bits  248 loads  setup SS    823.1 ps at B1.macro/rd_out[23]  hold FF    151.0 ps at B1.macro/rd_out[7]
   L0.macro    28 read bits   56 loads  setup SS    788.2 ps at L0.macro/rd_out[18]  hold FF    151.3 ps at L0.macro/rd_out[6]
   worst read path: setup SS 788.2 ps, hold FF 109.6 ps
   clock gates of read-data registers: 93 on 15 enable nets, worst enable setup SS 490.9 ps at mbist.bank[0].collar.word_gate.gate_part5/ENA
   weight.readback_data, no enable: worst D setup SS 685.4 ps
   read paths, capture mode, build/flow/final/nlm.odb
   worst read path: setup SS 3471.6 ps, hold FF 53.6 ps

Both methods fit the timing. The specification (Read data in scan
test) gives the choice of the wrapper gate and its reasons.

The hold condition
------------------

The first patch held the read data with ``scan_mode`` alone. The locked
testbench failed on it in both ``reset_core`` runs, which send a tile with
``scan_mode`` high and the scan clocks following ``clk`` to test the reset
bypass:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 35 s
         fail run/test=reset_core,seed=1: BENCH FAIL, after: [  56721.420 ns] reset_core:
         ERROR output beat 0 (tile 0, target 0, beat 0 of the block) at cycle 48232

The hold is therefore ``scan_mode & ~tap_trst_n``: the tester holds
``tap_trst_n`` low through scan test (integration notes, Scan), while the
bench runs that case with the TAP out of reset. With that patch the bench,
coverage and mutants passed. One mutant survived, ``'~tap_trst_n' stuck at
0``, and the extra bench ``tests/x_bounding/read_hold_tb.sv`` (commit 4a3f2ec)
catches it.

The ECO
-------

.. code-block:: text

   read_hold_n: scan_mode_chain0 inverted, ORed with net12001
   read-data gates: 1208 on 11 macros
   read_hold_n: 43 buffers to 1208 gates
   gates placed and legalized, farthest 4.5 um from its pin (B1.read_gate\[44\])
   routing 2489 nets, 0 of them for pins without access point or broken; router violations 0
   eco-route 1541 s, 1 attempts
   touch-up before: func mode: slow setup WNS 21.7 ps, fast hold WNS 8.7 ps
   touch-up before: capture mode: fast hold WNS 8.9 ps, after hold repair 12.0 ps (29 hold buffers)
   stage final: 115,392 cells without fill, 155,615 fill; 16,280.8 um2; slow setup +21.7 ps; fast hold +8.7 ps

The inverter and the ``OR2x6`` were placed at the centroid of the 1,208 gates,
in the middle of the macro row. Every gate sat next to its pin (4.5 um at the
most), in the channels between the macro pairs and beside C2 and the small
macros.

Sign-off and own scripts
------------------------

The sign-off run (``signoff run signoff/nlm_x_bounding.toml -j 8 --record``)
passed lock, placement, size, structure, grid, design, bench, equiv, coverage,
frozen (6 of 6), lvs, crossings, parasitics, corners, slack (84 of 84) and
power, and failed electrical:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 1352 s
         fail slew/func/SS: 1 pins over; worst read_hold_invert/A 0.3253 ns (at most 0.32)

The inverter's input hung at the end of the ``scan_mode`` branch, a
``BUFx4f`` at the south edge, about 226 um away. After 43 minutes the run was
killed by the kernel for memory (``Out of memory: Killed process 5383
(python3)``), while the detailed router of run clean-4 held 22 GB. Drc, ir,
gatesim, mutants, routing, rtl, macros, clocks, sdc, constrained, exceptions,
goals and record had not ended, and no report was written.

The own scripts that ran on this layout passed: the gate check (1,208 pins),
the reset simulations of the patched RTL and the netlist, the clock tree in
func and shift at SS and FF (clk 330.4 ps and 49.8 ps at SS), the SLVT share
(1.86%), starting utilization and chain balance, the shift exceptions, shift
IR (0.84% VDD, 0.73% VSS), the functional IR maps (1.82% and 1.47%), and the
MBIST simulation (23 cases). The default scan shift simulation reported
``capture: 3461 flops changed, 0 hold an unknown value``. The read paths on
this layout had 732.3 ps of setup slack at SS and 140.0 ps of hold slack at FF
at the worst. The scan X check and the views had not run when the checks were
stopped for the rerun.

Fix
---

The inverter and the hold gate now sit beside the ``scan_mode`` branch's
driver at the south edge, next to the ``tap_trst_n`` input buffer, and the
hold net reaches the top of the tree through two ``BUFx12f`` repeaters, the
last at the top buffers' centroid. On placement estimates at SS the worst
slew along that path is 123 ps (the hold gate's ``tap_trst_n`` input), against
311 ps at the far top buffers with a single repeater. Run x-bounding-2 is the
ECO with this fix.
