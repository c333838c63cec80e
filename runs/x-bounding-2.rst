Release 1.2 layout: the X-bounding ECO with its hold logic at the south edge (x-bounding-2)
===========================================================================================

Run x-bounding-2 is ``make x-bounding`` of commit 57dca2c on the same copy of
run clean-3b's stages as run x-bounding-1, so that it starts from release 1.1's
routed database before fill (``build/flow/touchup/eco/nlm.odb``). The commit
moves the hold inverter and OR gate next to their sources and adds two
repeaters ahead of the hold tree. Its layout is release 1.2.

Two detailed routers do not fit in the machine's 47 GB together, and run
clean-4 was rebuilding release 1.1 beside it. The ECO's first routing attempt
was stopped before the kernel had to choose, clean-4 was paused
(``kill -STOP``) while this run's two routers ran, and it was resumed between
them and at the end. The ECO's routing was then started again from the same
repaired database.

The ECO
-------

.. code-block:: text

   read_hold_n: scan_mode_chain0 inverted, ORed with net12001
   read-data gates: 1208 on 11 macros (A0.macro A1.macro A2.macro B0.macro B1.macro B2.macro C0.macro C1.macro C2.macro L0.macro L1.macro)
   read_hold_n: 43 tree buffers to 1208 gates, behind 2 repeaters
   gates placed and legalized, farthest 4.5 um from its pin (B1.read_gate\[44\])
   stage xb-gates: cells 115365 without fill, cell area 16279.2 um2
   setup above 15 ps: no repair
   routing 2491 nets, 0 of them for pins without access point or broken, 26 ending on a pin at a cell edge
   router violations 0
   eco-route 1306 s, 1 attempts
   touch-up before: func mode: slow setup WNS 21.7 ps, slow hold WNS 32.0 ps, fast hold WNS 8.7 ps
   touch-up before: capture mode: slow setup WNS 504.1 ps, slow hold WNS 32.0 ps, fast hold WNS 9.8 ps
   after hold repair: capture mode: fast hold WNS 12.0 ps; nets to route again 59; router violations 0
   stage final: cells 115395 without fill, fill cells 155616; cell area 16281.4 um2
   slow setup WNS 21.7 ps; fast hold WNS 8.7 ps; clk: insertion delay 354.5 ps, skew 49.8 ps

The ECO added 1,285 cells: 1,208 ``AND2x2_ASAP7_75t_R`` gates, an
``INVx2_ASAP7_75t_R``, an ``OR2x6_ASAP7_75t_R``, two ``BUFx12f_ASAP7_75t_R``
repeaters, 43 ``BUFx4_ASAP7_75t_R`` tree buffers, and 30 hold buffers of the
touch-up in capture mode. Mission setup stayed above the 15 ps margin, so no
Vt swap was made. Stage times: extraction 82 s, gates 172 s, routing 1,306 s,
touch-up (extraction 81, func 158, capture 211, routing 1,215) and final
stage 242 s.

Sign-off
--------

``signoff run signoff/nlm_x_bounding.toml -j 6 --record`` took 61 minutes
beside clean-4's ECO and touch-up.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 469 s
   PASS  equiv        6 of 6 items passed, 332 s
         note: compared only with scan_mode = 0, scan_en = 0
   PASS  electrical   25 of 25 items passed, 1438 s
   PASS  slack        84 of 84 items passed, 1453 s
   PASS  ir           2 of 2 items passed, 1937 s
   PASS  gatesim      24 of 24 items passed, 3117 s
   PASS  mutants      2 of 2 items passed, 3611 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nlm_x_bounding: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added=1285 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2564

The read paths of this layout (``make read-paths``) have 733.3 ps of setup
slack at SS and 140.1 ps of hold slack at FF at the worst in func mode, against
788.2 ps and 109.6 ps in release 1.1, and the clock-gate enables 492.5 ps.

The equivalence and RTL checks compare functional mode alone, with
``scan_mode`` held low, so they cannot see the hold. The gate check and the
scan X check cover it:

.. code-block:: text

   check_gates: PASS (1208 pins, each gate within 10 um of its pin)
   x check: unknown flops after each capture: 0 (zeros), 0 (ones), 0 (random)
   scan shift simulation: PASS (x check, loads of zeros, ones, random bits and zeros, 119851 bits checked, 0 captured bits unknown)
   make scan-x-bad (release 1.1's netlist):
   x check: unknown flops after each capture: 1180 (zeros), 1164 (ones), 748 (random)
   make scan-x-bad-gate (A2.read_gate[57] held open):
   x check: unknown flops after each capture: 1 (zeros), 1 (ones), 1 (random)

Own scripts on this layout: the gate check and its bad case, the reset
simulations of the patched RTL and the netlist, the default shift simulation
(51,481 bits, none unknown after its capture), the clock tree in func and shift
at SS and FF (clk 330.3 ps and 49.8 ps at SS), the SLVT share (1.86%),
starting utilization and chain balance, the shift exceptions, shift IR (0.84%
VDD, 0.73% VSS), the functional IR maps (1.82% and 1.47%) and the MBIST
simulation (23 cases). The hand-off views were written from the ECO's final
database (``make handoff VIEW_BUILD=build/flow/x-bounding``), and ``make
check-views`` passed: 311 signal pins on their edges and layers, Liberty arcs
within 0.50 ps of the block's own timing at SS and FF. These steps ran in 68
minutes, one by one as ``make x-bounding-checks`` orders them, with the scan X
checks run just before them. They ended with "x-bounding checks: every step
passed".

Release 1.1 against 1.2
-----------------------

Release 1.1 is run clean-3b (signoff-10); release 1.2 is this run. Sign-off
figures, with the own scripts' where noted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (clean-3b)
     - Release 1.2 (x-bounding-2)
   * - flops unknown after a capture, zeros / ones / random (scan X check)
     - 1,180 / 1,164 / 748
     - 0 / 0 / 0
   * - cells without fill (flow)
     - 114,110
     - 115,395
   * - standard-cell area, sign-off (flow)
     - 15,943 um2 (16,168)
     - 16,056 um2 (16,281)
   * - power on the workload at SS
     - 71.91 mW
     - 71.94 mW
   * - setup, func and mbist, SS / TT / FF
     - +21.8 / +224.7 / +334.3 ps
     - +21.7 / +225.0 / +334.1 ps
   * - setup, shift and capture, SS / TT / FF
     - +504.2 / +601.4 / +653.3 ps
     - +504.2 / +601.4 / +653.3 ps
   * - hold, func, mbist and shift, SS / TT / FF
     - +32.0 / +18.5 / +11.4 ps
     - +32.0 / +18.9 / +12.0 ps
   * - hold, capture, SS / TT / FF
     - +32.0 / +18.5 / +9.7 ps
     - +32.0 / +18.9 / +8.9 ps
   * - worst read path, setup SS / hold FF (func, own script)
     - +788.2 / +109.6 ps
     - +733.3 / +140.1 ps
   * - functional IR, VDD / VSS
     - 1.943% / 1.639%
     - 1.943% / 1.640%
   * - shift IR, VDD / VSS (own script)
     - 0.82% / 0.72%
     - 0.84% / 0.73%
   * - clk insertion and skew at SS, derated (own script)
     - 330.3 ps, 50.1 ps
     - 330.3 ps, 49.8 ps

Capture hold at FF came out 0.8 ps lower than in release 1.1. The touch-up
read 9.8 ps in capture mode on its extraction and repaired every path under
12 ps, while sign-off's extraction of the finished layout reads 8.9 ps, above
the 5 ps goal.

Pictures
--------

``make x-bounding-image`` wrote runs/images/xb2_layout.png (the final layout),
xb2_clock.png (its clock nets), layout_small.png (the README's picture) and
xb2_read_gates.png: the A0 and B0 channel, with the read-data gates in one
highlight colour lining both macro edges and the hold tree's buffers in the
other.

.. image:: images/xb2_read_gates.png
