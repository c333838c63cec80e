=================================
Solingen-NLM integration notes
=================================

Solingen-NLM is a hard block of one image pipe, placed between the frame-store
NoC port on its west side and the blend stage on its east side. You connect
two AXI4-Stream interfaces, one core clock, four scan clocks, a TAP and two
resets. The block has no analog content and one supply pair, VDD and VSS.


Clocks
======

All clock pins and ``rst_n`` are at the southwest corner of the block, where
the ISP clock controller ends. Four test clock multiplexers at that corner
select ``clk`` or ``scan_clkN`` for group N, and each feeds the tree of its
group, so the same trees serve every mode. ``tap_tck`` has a small tree of
its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement at the pins
   * - ``clk``
     - 850 MHz
     - the core clock in functional and MBIST modes
   * - ``scan_clk0`` to ``scan_clk3``
     - 250 MHz
     - in shift, rising edges at 0, 1, 2 and 3 ns of the 4 ns period, group
       0 first. In capture, all four pulsed together within 25 ps of each
       other from pin to pin
   * - ``tap_tck``
     - 25 MHz
     - asynchronous to the others

The capture SDC models the 25 ps of pin-to-pin skew as a source latency of
-25 ps early and +25 ps late on each scan clock, and hold in capture is repaired and signed off
with it at the fast corner. A larger skew between the scan clock pins is not
covered by sign-off.

The block's insertion delay is part of its Liberty model as the clock
latency to the port registers. The specification allows 350 ps for ``clk``,
but the clock tree stage measures 495 ps and 81 ps of skew at the slow corner
(stage ``cts``), and this miss is open. The
port budgets below count from that arrival, so balance the SoC's clock tree
to the neighbouring registers against it.


Resets
======

``rst_n`` is synchronized inside the block and needs no timing at the pin.
``tap_trst_n`` resets the TAP asynchronously. At power-up, hold ``rst_n`` low
with ``clk`` running and ``tap_trst_n`` low, each for at least its minimum
length, and release them in either order. The minimum lengths (4 ``clk``
cycles and 40 ns) and the cycle-level behaviour are given in the interface
specification, section Resets.

Neither reset disturbs the other domain. You can therefore reset the TAP
during mission traffic, and reset the core without losing the last MBIST
result held in the TAP. After a core reset the source must resend from a tile
boundary, with a configuration beat first.

While ``scan_mode`` is high, ``rst_n`` drives the core reset directly and
acts like any other test input.


Port timing
===========

The budgets below are the specification's. Input and output delays count
from the mean clock arrival at the block's port registers, not from its clock
pin, and sign-off holds every port register close to that mean. The minimum
input delay is 0 on every port. Every port is modelled with a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - func, mbist
     - ``clk``
     - 560 ps
     - 560 ps
   * - ``m_axis_*``
     - func, mbist
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``s_axis_*``, ``m_axis_*``
     - shift, capture
     - scan clocks
     - 1.8 ns (45%)
     - 1.8 ns (45%)
   * - ``scan_*``
     - every mode
     - scan clocks
     - 1.8 ns (45%)
     - 1.8 ns (45%)
   * - ``tap_*``
     - every mode
     - ``tap_tck``
     - 18 ns (45%)
     - 18 ns (45%)

With the setup uncertainty of 35 ps, the block keeps about 580 ps inside the
cycle for the input stream and about 670 ps for the output stream. All stream
ports are registered at their pins. ``tap_tdo`` and ``tap_tdo_en`` are
launched by the falling edge of ``tap_tck``. ``scan_mode`` is static in every
mode, and ``scan_en`` is static in the functional and MBIST modes.


Scan
====

The block has 16 scan chains in four groups. Each group is a vertical stripe
of the block with its own scan clock, and chains never cross groups. Every
chain holds 1,056 flops, for 16,896 scan flops in all. The
scan-chain description gives each chain's flops in order, and lists the
79 registers kept out of the chains (76 on ``tap_tck`` and 3 reset
synchronizer stages) with the reason.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Chains
     - Stripe
   * - 0
     - ``scan_clk0``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - west
   * - 1
     - ``scan_clk1``
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - centre west
   * - 2
     - ``scan_clk2``
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - centre east
   * - 3
     - ``scan_clk3``
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - east

``scan_mode`` stays high through shift and capture. To shift, hold
``scan_en`` high and run the four scan clocks with their 1 ns offsets. The
offsets limit the peak current on the tester supply. While ``scan_en`` is
high every macro is disabled and every clock gate is open. To capture, hold
``scan_en`` low and pulse the four clocks together.

Every change of ``scan_en`` must lie inside a gap of at least one full 4 ns
period in which no scan clock has an edge, so the tester stops all four
clocks around each change. ``scan_en`` must reach every load within that
gap. The capture SDC times it that way, with the port's input delay of 45%.
The scan shift simulation of the project includes these changes.

MBIST is run through the TAP, as the interface specification describes in
section MBIST sequence. The IDCODE manufacturer field is 0 and must be
assigned at chip integration.


Power
=====

The block is fed from VDD and VSS bumps at 50 um pitch over the block, onto
an M8 and M9 mesh. The mesh covers the whole block, so the block leaves no
tracks on M8 and M9 for SoC signals. Its own signals use M1 to M7.

The bump map is an assumption that integration must confirm. VDD bumps are
at (25+50i, 25+50j) um and VSS bumps at (50+50i, 50+50j) um from the die
origin, each a 16 um pad that lands on the M9 straps of its rail under its
footprint. The die is 260.8 by 200.6 um. The IR analysis takes the pads as
ideal sources, so a changed bump map needs a new IR run.

The specification's limit is a static drop of 3% per rail, in two cases: at
1.25 times the peak functional power of the sustained workload (signed off as
2.4% at the workload's own power), and in scan shift with the activity of the
shift simulation. The limit covers the block from its bump pads down. The
drop in the package, the bumps and the SoC's supply network above the pads is
not included, and because the drops add, the SoC must keep its own share
within the chip's supply tolerance. The SRAM power in the analysis is the
specification's estimate of 2.5 mW for each 256x128 macro and 0.4 mW for
each 64x28 macro, read every cycle, or 23.3 mW for the eleven macros.


Hand-off views
==============

The views are built by the flow's make targets into ``build/flow/``. ``make
handoff`` collects them in ``build/flow/handoff/`` and adds the abstract
(``nlm.lef``) and one Liberty timing model per corner (``nlm_SS.lib``,
``nlm_FF.lib``), each written in a session with that corner alone. The
``handoff`` target has not yet been run on a signed-off layout. The figures in the views that involve a macro rest on
the kit's typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - File
   * - layout
     - ``make final`` (or ``make gds``)
     - ``final/nlm.gds``
   * - routed database and DEF
     - ``make final``
     - ``final/nlm.odb``, ``final/nlm.def``
   * - scan-inserted netlist
     - ``make final``
     - ``final/nlm.v``
   * - parasitics of the routed block, per corner
     - ``make final``
     - ``final/nlm_slow.spef``, ``final/nlm_fast.spef``
   * - constraints, one file per mode
     - in the repository
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``,
       ``mbist.sdc``
   * - scan-chain description
     - ``make scan-chains``
     - ``dft/scan_chains.txt``, copied to the repository as
       ``doc/scan_chains.txt``

``make scan-sim`` runs the scan shift simulation and writes the shift activity
for ``make check-ir-shift``. The project's own checks on the final layout are
run with ``make own-checks``.
