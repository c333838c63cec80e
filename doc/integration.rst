=================================
Solingen-NLM integration notes
=================================

Solingen-NLM is a hard block of one image pipe, placed between the frame-store
NoC port on its west side and the blend stage on its east side. You connect
the core clock ``clk`` with its two AXI4-Stream interfaces, four scan clocks,
a TAP, two resets and one supply pair, VDD and VSS. The block is 260.82 by 200.64 um.
Its signals use M1 to M7, and M8 and M9 carry its power mesh over the whole
block, so the block leaves no M8 or M9 tracks for SoC signals. The ports and
their behaviour are given in the Solingen-NLM interface specification, and
these notes add what you need to place, time, test and power the block.

Figures below name the run that measured them. The clock and power figures
come from run clean-7 and its sign-off run, the layout of release 1.4
(``make signoff`` of commit 0501245 from a fresh clone). Every figure that involves an SRAM
macro rests on the kit's typical-only SRAM views and is an estimate.


Pins
====

The pins are placed by the floorplan stage, and later stages keep them. The
positions are those of clean-7's abstract (LEF), in um from the block's lower
left corner. The floorplan and its pins are the same as in releases 1.2 and 1.3.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``clk``, ``rst_n``, ``scan_clk0`` to ``scan_clk3``, ``tap_tck``
     - south, at the southwest corner
     - M5
     - x from 11.47 to 12.65, in that order
   * - ``scan_mode``, ``scan_en``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``,
       ``tap_tdo``, ``tap_tdo_en``
     - south, next to the clocks
     - M5
     - x from 12.82 to 13.99, in that order
   * - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
     - south, under the stripe of scan group N
     - M5
     - x from 36.4 to 37.8 (N = 0), 100.6 to 101.9 (1), 158.5 to 159.9 (2),
       222.7 to 224.0 (3)
   * - ``s_axis_*``
     - west, below the SRAM row
     - M4
     - y from 85.0 to 110.4
   * - ``m_axis_*``
     - east, below the SRAM row
     - M4
     - y from 81.0 to 106.1
   * - VDD, VSS
     - M9 straps over the whole block (section Power)
     - M8, M9
     -


Clocks
======

Every clock enters at the southwest corner. Four test clock multiplexers
there select ``clk``, or ``scan_clkN`` for group N while ``scan_mode`` is
high, and each feeds the tree of its group, so the same trees serve every
mode. ``tap_tck`` has a small tree of its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Requirement at the pins
   * - ``clk``
     - 1.176 ns (850 MHz)
     - func, mbist
     - core clock, held low in shift and capture
   * - ``scan_clk0`` to ``scan_clk3``
     - 4 ns (250 MHz)
     - shift, capture
     - in shift, rising edges at 0, 1, 2 and 3 ns of the period for groups
       0 to 3. In capture, one common edge, with the four pins within
       +/-25 ps of each other
   * - ``tap_tck``
     - 40 ns (25 MHz)
     - every mode
     - asynchronous to the others

The scan clocks can run or stop while ``scan_mode`` is low, and the core
ignores them.

The insertion delay of each clock, from the input of its pin's buffer to its
register and SRAM clock pins, was measured by the project's clock script on
the final layout of clean-7 (``make check-clock-tree``). The SS figures carry
the constraints' 5% late derate, and the nominal figure is in parentheses. The
driving cell that the constraints put on each clock pin is not counted.

.. list-table:: Insertion delay and skew as built (clean-7)
   :header-rows: 1

   * - Clock
     - Latest sink at SS
     - Skew at SS
     - Latest sink at FF
     - Skew at FF
   * - ``clk``
     - 336.4 ps (320.4 ps)
     - 61.3 ps
     - 239.1 ps
     - 53.0 ps
   * - ``scan_clk0``
     - 329.9 ps (314.2 ps)
     - 50.1 ps
     - 236.6 ps
     - 41.7 ps
   * - ``scan_clk1``
     - 313.3 ps (298.4 ps)
     - 40.9 ps
     - 214.1 ps
     - 30.2 ps
   * - ``scan_clk2``
     - 333.3 ps (317.5 ps)
     - 45.8 ps
     - 232.5 ps
     - 31.5 ps
   * - ``scan_clk3``
     - 308.2 ps (293.5 ps)
     - 32.7 ps
     - 215.0 ps
     - 22.4 ps

The specification allows 350 ps of insertion delay and 80 ps of skew for
each clock at SS, and clean-7 meets both for every clock. The latest ``clk``
sink at SS is in group 2 (``front.slot_b.row[5].value[83]_reg``), whose mean
arrival is about 15 ps later than that of the other three groups (specification,
Measured figures). Release 1.3 had 349.1 ps and 66.5 ps on ``clk``.
Balance the SoC's clock to the registers next to the block against the
figures above. The insertion delay of ``tap_tck`` is not measured.

The capture constraints model the +/-25 ps between the scan clock pins as a
source latency of -25 ps early and +25 ps late on each scan clock, and hold
in capture is repaired and signed off with it at the fast corner. A larger
skew between the scan clock pins is not covered by sign-off.


Resets
======

``rst_n`` is synchronized inside the block and needs no timing at the pin.
``tap_trst_n`` resets the TAP asynchronously, and the core takes it through a
synchronizer on ``clk`` to clear its count of finished MBIST runs. Neither
reset disturbs the other domain otherwise, so you can reset the TAP during
mission traffic, and reset the core without losing the last MBIST result held
in the TAP.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Condition
   * - ``rst_n``
     - 4 ``clk`` cycles (4.704 ns)
     - with ``clk`` running
   * - ``tap_trst_n``
     - 40 ns (one ``tap_tck`` period)
     - with ``clk`` running, released with ``tap_tms`` high

At power-up:

1. Hold ``scan_mode`` and ``scan_en`` low, and ``rst_n`` and ``tap_trst_n``
   low.
2. Start ``clk`` and keep ``rst_n`` low for at least 4 cycles. Keep
   ``tap_trst_n`` low for at least 40 ns with ``clk`` running.
3. Release both resets, in either order, with ``tap_tms`` high.
4. Send the first tile no earlier than the fifth ``clk`` edge after the
   synchronizer takes ``rst_n`` high, which is when ``s_axis_tready`` can
   first be high. Start with a configuration beat unless the reset values
   suit you.

After a core reset in mid-traffic the source must resend from a tile
boundary. An output block can be cut after its first beat, and the next
block starts a new tile. The cycle-level behaviour is given in the interface
specification, section Resets. While ``scan_mode`` is high, ``rst_n`` drives
the core reset directly and acts like any other test input.


Port timing
===========

The budgets are the specification's. Input and output delays count from the
mean clock arrival at the block's registers, not from its clock pin, which
the constraints express with a reference pin at the register nearest that
mean. The minimum input and output delay is 0 on every port. The constraints
model every input with a ``BUFx2_ASAP7_75t_R`` driver and put 4 fF on every
port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``s_axis_tready``
     - func, mbist
     - ``clk``
     - 560 ps
     - 560 ps
   * - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``,
       ``m_axis_tlast``, ``m_axis_tuser``
     - func, mbist
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``scan_in``, ``scan_out``
     - func, mbist
     - ``clk``
     - 529.2 ps (45%)
     - 529.2 ps (45%)
   * - ``s_axis_*``
     - shift, capture
     - ``scan_clk0``
     - 1.8 ns (45%)
     - 1.8 ns (45%)
   * - ``m_axis_*``
     - shift, capture
     - ``scan_clk3``
     - 1.8 ns (45%)
     - 1.8 ns (45%)
   * - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
     - shift, capture
     - ``scan_clkN``
     - 1.8 ns (45%)
     - 1.8 ns (45%)
   * - ``scan_mode``
     - shift, capture
     - ``scan_clk0``
     - 1.8 ns (45%)
     -
   * - ``scan_en``
     - shift (``scan_clk0``), capture (each scan clock)
     - scan clocks
     - 1.8 ns (45%)
     -
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``
     - every mode
     - ``tap_tck``
     - 18 ns (45%)
     - 18 ns (45%)

``rst_n`` is asynchronous. It is bounded to one ``clk`` period (1,176 ps) in
func and mbist and to 4 ns in shift and capture, and has no hold check.
``tap_trst_n`` is bounded to half a ``tap_tck`` period (20 ns) at its
release, because ``tap_tdo`` and ``tap_tdo_en`` are launched by the falling
edge of ``tap_tck``. ``scan_mode`` is static in every mode, and ``scan_en``
is static in func and mbist.

The clock uncertainty is 35.3 ps for setup and 8 ps for hold on ``clk``,
120 ps and 8 ps on the scan clocks, and 1.2 ns and 8 ps on ``tap_tck``, with
5% on-chip variation (10% on the SRAM macros). With the setup uncertainty the
block keeps about 580 ps inside the cycle for the input stream and about
670 ps for the output stream. Every stream port is registered at its pin,
``s_axis_tready`` included. ``common.sdc`` sources the sign-off tool's
``sdc.tcl``, which defines ``at_mean_arrival``, so your timer needs that file
to read the mode constraints.

The Liberty model of each corner (section Hand-off views) times mission mode
only. It is written from the final layout with its parasitics, from the
mission constraints without the port drivers and loads, and it holds no
on-chip variation and no clock uncertainty, so you apply your own. Its
arcs count from the ``clk`` pin and include the clock tree. Setup and hold
are single values at an ideal input transition, and each clock-to-output
arc is a table of the load at the pin. The test modes are not in the model.
Time them with the netlist, the parasitics and the constraints of each mode.


Scan
====

The block has 16 scan chains in four groups. Each group is a vertical stripe
of the block with its own scan clock, and chains never cross groups. The
scan-chain description (``doc/scan_chains.txt``, generated from the final
layout) lists each chain's flops in order with their polarity, and the 270
registers kept out of the chains (77 on ``tap_tck``, 3 reset synchronizer
stages and the 191 spare flops) with the reason. The lengths below are
clean-7's, 16,890 scan flops in all.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Shift edge
     - Stripe
     - Chains and lengths
     - Inverted at ``scan_out``
   * - 0
     - ``scan_clk0``
     - 0 ns
     - west
     - 0 to 2: 1,056. 3: 1,055
     - 3
   * - 1
     - ``scan_clk1``
     - 1 ns
     - centre west
     - 4 to 6: 1,056. 7: 1,055
     - 7
   * - 2
     - ``scan_clk2``
     - 2 ns
     - centre east
     - 8, 9: 1,056. 10, 11: 1,055
     - 10, 11
   * - 3
     - ``scan_clk3``
     - 3 ns
     - east
     - 12, 13: 1,056. 14, 15: 1,055
     - 14, 15

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop is an
``SDFH``, whose only output is QN, so a bit leaves a chain true or inverted
as the table shows. ``scan_out`` is held low while ``scan_mode`` is low (an
AND2 with ``scan_mode`` at each port), so it can stay connected in mission
mode.

``scan_mode`` stays high through shift and capture. To shift, hold
``scan_en`` high and run the four scan clocks at 4 ns with their rising edges
at 0, 1, 2 and 3 ns, group 0 first. The offsets limit the peak current on the
tester supply. While ``scan_en`` is high every macro is disabled and every
clock gate is open. A load of the longest chain takes 1,056 periods
(4.224 us). To capture, hold ``scan_en`` low and pulse the four clocks
together, within +/-25 ps of each other at the pins.

Every change of ``scan_en`` must lie inside a gap of at least one full 4 ns
period in which no scan clock has an edge, so the tester stops all four
clocks around each change. ``scan_en`` must reach every load within that
gap, and the capture constraints time it that way, with the port's input
delay of 45%. The project's scan shift simulation includes these changes.

From release 1.2 the SRAM read data is held at zero in scan test, so no flop
captures an unknown value and pattern generation needs no masking for this
block. Release 1.2 added the hold as an ECO, and release 1.3 has it in the RTL. Each
SRAM wrapper gates its read data with ``read_hold``, which is ``scan_mode``
high with ``tap_trst_n`` low (specification, Read data in scan test). With the
TAP out of reset the read data passes even while ``scan_mode`` is high, so the
hold depends on the tester drive below. In release 1.1 the macro arrays, which
are not initialized for test, gave unknown values to every register that
samples their read data.

The tester must drive the block as follows through shift and capture.

- ``scan_mode`` high and ``tap_trst_n`` low for the whole test. With
  ``tap_trst_n`` low the TAP also holds ``tap.start_level`` at 0, which
  ``mbist.start_sync.stage1`` samples at every capture.
- ``rst_n`` driven in every pattern like the stream inputs. While
  ``scan_mode`` is high it drives the synchronous reset of the core registers
  directly.
- ``clk`` and ``tap_tck`` stopped, and every stream input driven.

.. list-table:: Registers that sample SRAM read data, unknown after a capture (project's scan X check)
   :header-rows: 1

   * - Register
     - Flops
     - Source
     - Release 1.1 (zeros, ones, random load)
     - Releases 1.2 and 1.3
   * - ``mbist.bank[0].collar.word`` to ``mbist.bank[8].collar.word``
     - 9 x 128
     - read data of A0 to C2
     - 1,152, 0, 0
     - 0, loads zeros
   * - ``mbist.list[0].collar.word``, ``mbist.list[1].collar.word``
     - 2 x 28
     - read data of L0 and L1
     - 0, 56, 0
     - 0, loads zeros
   * - ``front.window.bank[0].value`` to ``front.window.bank[5].value``
     - 6 x 120
     - read data of A0 to B2
     - 0, 720, 720
     - 0, loads zeros
   * - ``aggregate.read_word_q[0]`` to ``aggregate.read_word_q[2]``
     - 3 x 120
     - read data of C0 to C2
     - 0, 360, 0
     - 0, loads zeros
   * - ``weight.readback_data``
     - 28
     - read data of L0 or L1
     - 28, 28, 28
     - 0, loads zeros

The scan X check (``make scan-x``, ``tests/scan/run.sh`` with ``+x_check``)
loads zeros, ones and random bits into every chain, captures after each load
and fails if any chain flop then holds an unknown value. On release 1.1's final
netlist (run clean-3b) it found 1,180, 1,164 and 748 unknown flops, 2,316
different flops in all. On release 1.2's final netlist it found none (run
x-bounding-2), and on a copy of that netlist with one gate's hold input tied
high it found one unknown flop after each capture. From release 1.3 its bad
case (``make scan-x-bad``) ties the ``scan_mode`` input of the gate that forms
``read_hold_n`` low, which opens every gate. On release 1.4's final netlist
(run clean-7) the check found none, and its bad case 444, 1,900 and 1,236
unknown flops (release 1.3, clean-5: none, and 748, 1,596 and 2,260). The
registers above still load at a capture when their clock
gate is enabled, and then take zeros. The scan-chain description lists them by
macro in its header.

The hold leaves these faults untestable by scan, and fault grading must count
them as such:

- the macros and their read-data pins up to the gates, which MBIST covers
- stuck-at-0 on the gates' outputs and on the D paths of the registers above
- the select of the read-data multiplexer in front of ``weight.readback_data``
  and the logic that feeds only that select
- the hold logic itself: the inverter and gate that form ``read_hold_n``,
  its buffer tree and the gates' hold inputs (MBIST reads through the gates
  and so covers their stuck-at-0)
- the logic into the macro inputs (address, write data and enables), whose
  effect no flop observes through the gated read data
- every spare cell (specification, Spare cells), whose inputs are tied and
  whose outputs drive nothing

To leave scan test:

1. Hold ``scan_en`` low, drive ``rst_n`` low, and pulse the four scan clocks
   together three times as in a capture. While ``scan_mode`` is high
   ``rst_n`` resets the core directly at each pulse, and the pulses fill the
   reset synchronizer, which the scan clocks also drive in scan test. A low
   ``rst_n`` with the clocks stopped resets nothing, and the synchronizer
   then still holds the last pattern's ``rst_n``, so the core would run for
   up to three ``clk`` cycles from the last capture after ``scan_mode``
   falls.
2. Lower ``scan_mode`` and ``scan_en``, keep ``rst_n`` low, and start ``clk``.
3. Keep ``rst_n`` low for at least 4 ``clk`` cycles after ``scan_mode`` has
   fallen, so that the reset synchronizer, which no chain reaches, fills with
   the reset, and then release it.
4. Release ``tap_trst_n`` with ``tap_tms`` high.

The last pattern can leave the MBIST pass flags high and the count of
finished runs at any value. With ``tap_trst_n`` low and ``clk`` running, the
core clears the count within 3 cycles, so the TAP, released after step 3,
finds the count at 00, as it last saw it, and loads no stale result. This
holds without the core reset too. ``tap_trst_n`` also clears both stages of
the TAP's count synchronizers, so no ``tap_tck`` cycles are needed ahead of
its release. With ``rst_n`` high when ``scan_mode`` falls, the core runs for
a few cycles from the state of the last capture. ``make scan-exit``
simulates this sequence, and the case without the core reset, on the RTL and
on the final netlist. It also starts the sequence with ``tap_tck`` stopped since power-up
and a stale 1 in the first stage of the TAP's error synchronizer, with and
without two ``tap_tck`` cycles ahead of the TAP release, and, on the netlist,
from random bits in every chain.

TAP and MBIST
=============

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``tap_tms``
and ``tap_tdi`` are sampled on the rising edge of ``tap_tck``, ``tap_tdo``
changes on the falling edge, and ``tap_tdo_en`` is high in Shift-IR and
Shift-DR. Registers shift LSB first. The block has no boundary-scan
register, so chip boundary scan stays with the SoC.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - ``0001``
     - IDCODE, selected at Test-Logic-Reset
     - device identification, ``32'h14E4C001``
     - 32
   * - ``0100``
     - MBIST_CTRL
     - start level, reset to 0 by ``tap_trst_n``
     - 1
   * - ``0101``
     - MBIST_STATUS
     - result and configuration error flag
     - 13
   * - ``1111`` and every other code
     - BYPASS
     - bypass
     - 1

Capture-IR loads ``0001``. The IDCODE holds version 1 (bits 31:28), part
number ``16'h4E4C`` (bits 27:12), manufacturer 0 (bits 11:1) and a fixed 1
(bit 0). The manufacturer field must be assigned at chip integration.

MBIST runs March C- on all eleven SRAM macros in parallel at 850 MHz. It
starts only while the engine is idle. To run it:

1. Stop the input stream after the last beat of a tile, and keep
   ``m_axis_tready`` high until the last block has left.
2. Load MBIST_CTRL. If the start level can be 1, shift in 0 and pass
   Update-DR. Then shift in 1 and pass Update-DR.
3. Load MBIST_STATUS, and capture and shift it until bit 0 reads 1. A run
   takes about 2,570 ``clk`` cycles (3.0 us) from the request, and its
   result reaches MBIST_STATUS about two ``tap_tck`` periods later.
4. Read the pass flags. A fault-free run with no configuration error reads
   ``13'h0FFF``.
5. Shift 0 into MBIST_CTRL before you ask for another run.

``s_axis_tready`` stays low while MBIST runs. MBIST leaves every macro
cleared and the engine empty, and the stream can then resume with a new
tile.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - done
   * - 1 to 6
     - pass A0, B0, A1, B1, A2, B2
   * - 7 to 9
     - pass C0, C1, C2
   * - 10, 11
     - pass L0, L1
   * - 12
     - configuration error flag, synchronized from ``clk``

A pass flag is 1 only when a complete run found no error in that macro. The
TAP keeps its own copies of done and the pass flags and loads them when the
core's count of finished runs changes, so it needs no ``tap_tck`` edge
between two runs. A core reset clears the core's pass flags but not the
count, so a core reset just after the end of a run can turn a pass into a
failure, but never a failure into a pass.


Power
=====

The block has one supply pair. The static IR drop limit is the
specification's 3% per rail, in two cases: at 1.25 times the peak functional
power, with every lane busy, which is signed off as 2.4% at the power of the
sustained workload's steady state, and in scan shift with the activity of the
shift simulation. The steady state runs from the last block of the workload's
first tile to its last block (the bench's ``busy_from_ns`` and ``busy_to_ns``
figures, 3,119.3 to 9,300.4 ns), so the reset, the TAP preamble, the first
tile's load with the lanes idle and the drain after the last tile are left
out. Sign-off takes the power on that window, and the project's functional IR
map dumps the same window from the gate-level workload run.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - IR drop VDD
     - IR drop VSS
     - Limit
     - Run
   * - functional, sustained workload's steady state
     - 72.88 mW
     - 1.94% (at macro L1)
     - 1.65% (at a clock buffer on the north edge)
     - 2.4%
     - sign-off run of clean-7
   * - scan shift
     - 39.7 mW
     - 0.83%
     - 0.73%
     - 3%
     - clean-7, ``make check-ir-shift``

Both powers are estimates, because the SRAM power rests on no measured model.
Sign-off takes it from the macros' typical-only Liberty views, 49.93 mW of the
functional 72.88 mW. The shift figure comes from the project's IR script,
which counts the specification's estimate of 2.5 mW for each 256x128 macro and
0.4 mW for each 64x28 macro, read every cycle (23.3 mW for the eleven),
although the macros are disabled in shift. The limit covers the block from its
bump pads down. The drop in the package, the bumps and the SoC's supply
network above the pads is not included, and because the drops add, the SoC
must keep its own share within the chip's supply tolerance.

The bump map is an assumption that integration must confirm. VDD bumps are at
(25+50i, 25+50j) um and VSS bumps at (50+50i, 50+50j) um from the block's
lower left corner, 20 of each over the block, each a 16 um pad that lands on
the M9 straps of its rail under its footprint. The M9 straps are 1.96 um wide
every 10 um per rail. The IR analysis takes the pads as ideal sources (the
``[power]`` table of ``signoff/nlm.toml``), so a changed bump map needs a new
IR run.


Hand-off views
==============

``make handoff`` collects the views of the final layout in
``build/flow/handoff/``. It writes the abstract and one Liberty model per
corner with ``flow/views.tcl``, each corner in a session of its own with that
corner's Liberty alone, and copies the other views beside them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``nlm.gds``
     - ``make final``
   * - abstract, pins and obstructions on M1 to M9
     - ``nlm.lef``
     - ``make handoff``
   * - timing model, mission mode, SS and FF
     - ``nlm_SS.lib``, ``nlm_FF.lib``
     - ``make handoff``
   * - scan-inserted netlist
     - ``nlm.v``
     - ``make final``
   * - parasitics of the routed block, per corner
     - ``nlm_slow.spef``, ``nlm_fast.spef``
     - ``make final``
   * - constraints of every mode
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``, with
       ``common.sdc`` and ``tap.sdc``
     - in the repository
   * - scan-chain description
     - ``scan_chains.txt``
     - ``make scan-chains``

``make check-views`` checks the views against the database that they were
written from (``VIEWS_DIR`` and ``VIEWS_ODB``, by default the hand-off folder
and ``build/flow/final/nlm.odb``). It compares every signal pin of the
abstract with the block's own pin, in position and layer, and with the edge
and layer that the floorplan gives it. It then times the block and the model
of each corner in sessions of their own, with the same parasitics, an ideal
``clk`` edge, ideal input drivers, 4 fF on the outputs and neither derate nor
uncertainty. It compares setup, hold and clock-to-output on
``s_axis_tvalid``, ``s_axis_tdata[0]``, ``s_axis_tready``, ``m_axis_tready``,
``m_axis_tvalid`` and ``m_axis_tdata[0]``, which must agree within 3 ps. ``make check-views-bad``
shows the check failing on an abstract with a moved pin and a slow model
that is the fast one.

On clean-7's final database, ``make signoff`` wrote the views with ``make
handoff`` and checked them with ``make check-views``: every one of the 311
signal pins matches the block and its edge, and setup, hold and
clock-to-output agree within 0.50 ps at SS and 0.51 ps at FF (release 1.3,
clean-5: 0.37 ps). Run views-1 made the same check on route-5.


Metal-only ECO
==============

Releases 1.3 and 1.4 have clusters of spare cells over the standard-cell area
(specification, Spare cells), so that a functional fix found after tape-out
can be made in the metal layers alone. A fix of this kind changes M1 to M7
and the vias V1 to V7. It keeps every cell, its place and orientation, the
fill, and the M8 and M9 mesh with its V8 vias, so the base layers and the
top supply layers of the masks stay as released.

The spare cells of release 1.4, the same plan as release 1.3's, are listed below. Every cluster
(``spare_000`` to ``spare_190``) holds one cell of each type, all RVT. The
cluster's ``TIELOx1`` drives its tie net ``spare_NNN_tie``, which holds every
input of the cluster low, the flop's clock included, and no other output is
connected. The cells are fixed and don't-touch. The last column is the worst
distance, in x plus y, from the centre of a standard cell of the final layout
to the nearest spare of that type (run clean-7, ``make check-spares``),
against the specification's limit of 24 um.

.. list-table:: Spare cells (run clean-7)
   :header-rows: 1

   * - Cell
     - Count
     - Use
     - Pins
     - Worst distance
   * - ``INVx2_ASAP7_75t_R``
     - 191
     - an inversion
     - ``A`` on the tie net, ``Y`` open
     - 16.23 um
   * - ``BUFx4_ASAP7_75t_R``
     - 191
     - a buffer or a stronger driver
     - ``A`` on the tie net, ``Y`` open
     - 16.15 um
   * - ``NAND2x1_ASAP7_75t_R``
     - 191
     - two-input logic
     - ``A``, ``B`` on the tie net, ``Y`` open
     - 16.20 um
   * - ``NOR2x1_ASAP7_75t_R``
     - 191
     - two-input logic
     - ``A``, ``B`` on the tie net, ``Y`` open
     - 16.34 um
   * - ``AND2x2_ASAP7_75t_R``
     - 191
     - two-input logic
     - ``A``, ``B`` on the tie net, ``Y`` open
     - 16.36 um
   * - ``OR2x2_ASAP7_75t_R``
     - 191
     - two-input logic
     - ``A``, ``B`` on the tie net, ``Y`` open
     - 16.25 um
   * - ``AOI21x1_ASAP7_75t_R``
     - 191
     - three-input logic in one stage
     - ``A1``, ``A2``, ``B`` on the tie net, ``Y`` open
     - 16.34 um
   * - ``OAI21x1_ASAP7_75t_R``
     - 191
     - three-input logic in one stage
     - ``A1``, ``A2``, ``B`` on the tie net, ``Y`` open
     - 16.42 um
   * - ``XOR2x2_ASAP7_75t_R``
     - 191
     - a parity or compare bit
     - ``A``, ``B`` on the tie net, ``Y`` open
     - 16.34 um
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 191
     - a register without scan
     - ``D``, ``CLK`` on the tie net, ``QN`` open
     - 16.39 um
   * - ``TIELOx1_ASAP7_75t_R``
     - 191
     - the cluster's tie
     - ``L`` drives ``spare_NNN_tie``
     - 16.42 um
   * - ``TIEHIx1_ASAP7_75t_R``
     - 191
     - a high level for a fix
     - ``H`` open
     - 16.12 um

To find a spare, list the instances named ``spare_NNN_cell`` of the type
that the fix needs (for example ``spare_*_nand2x1``) and take the one
nearest the logic that it joins. The specification keeps every standard
cell within 24 um of a spare of each type, which costs at most about 29 ps
of wire at SS each way. A fix needs a path with at least the spare's own
delay and both wires of slack, so time it before choosing.

Make the change on the final database of the release, with fill in place:

1. Read the final database and the parasitics of both corners.
2. Disconnect the spare's inputs from its tie net ``spare_NNN_tie`` and
   connect them, and its output, to the nets of the fix. Unused inputs of
   the spare stay on the tie net. A register that the fix needs is the
   cluster's ``DFFHQNx1``, whose ``CLK`` then joins a leaf net of the clock
   tree. The cluster's ``TIEHIx1`` gives a high level. Put no spare into a
   clock path, since the tree uses SLVT cells and matched trunks.
3. Start incremental global routing, destroy the wires of every net whose
   pins changed (``odb::dbWire_destroy``), and end it, so that only those nets
   get new guides. Route them in detail on M1 to M7. Fill cells carry only
   the supply rails, so the new wires pass over them and no fill is removed.
4. Extract, time every mode, and repair hold only with further spare
   buffers. Write the GDS as in the final stage.

Sign off such a fix with a copy of ``signoff/nlm.toml`` whose ``[frozen]``
table compares the result with the released final database. The base layers
and the kept metal layers must match, and only the spares that the fix uses,
named one by one, may change their connections::

   [frozen]
   start = "build/flow/final/nlm.odb"    # the released final database, copied aside
   keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
   layers = ["M8", "M9", "V8"]
   except = ["spare_042_nand2x1", "spare_042_invx2"]
   reason = "metal-only ECO on spare cells of release 1.3"

The equivalence check then compares the changed netlist with the
resynthesized RTL of the fix, as for any functional change. A used spare
flop is in no scan chain, so it holds an unknown value in scan test. Run the
scan X check (``make scan-x``) after such a fix, and mask the flops that it
reaches or give the spare flop a defined value in test.
