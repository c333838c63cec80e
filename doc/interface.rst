=====================================
Solingen-NLM interface specification
=====================================

You feed the engine tiles on its input stream and read one output block per
target from its output stream. Both streams are 128-bit AXI4-Stream
interfaces on ``clk``. The filter is configured in-band on the input stream,
and memory test is started and read through a small IEEE 1149.1 TAP. The
function that maps tiles to blocks is given in the Solingen-NLM
specification, section Function.


Ports
=====

Every stream port is registered at its pin. The top module has the parameter ``LANES`` (12 or 16, default 16),
which changes the throughput but nothing at the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 14 53

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, synchronized inside
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - scan clock of group 0 to 3, 250 MHz
   * - ``tap_tck``
     - in
     - 1
     -
     - TAP clock, 25 MHz, asynchronous to ``clk``
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input beat accepted at the next edge
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - twelve pixels or configuration fields
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - ignored by the engine
   * - ``s_axis_tuser``
     - in
     - 2
     - ``clk``
     - bit 0 configuration beat, bit 1 first beat of a tile
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output beat taken at the next edge
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - eight pixels, 16 bits each
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a tile
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - first beat of a tile
   * - ``scan_mode``
     - in
     - 1
     - static
     - high in shift and capture, selects the scan clocks and bypasses the
       reset synchronizer. High with ``tap_trst_n`` low, it holds every SRAM
       read-data bit at zero (from release 1.2).
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk0`` to ``scan_clk3``
     - high in shift, holds every macro disabled and enables every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``scan_clkN``
     - chain inputs, chains 4N to 4N+3 in group N
   * - ``scan_out``
     - out
     - 16
     - ``scan_clkN``
     - chain outputs, meaningful in shift only; held low while ``scan_mode``
       is low (an AND2 with ``scan_mode`` at each port, added by the DFT stage)
   * - ``tap_trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset, active low. Held low in scan test, where with
       ``scan_mode`` high it holds the SRAM read data at zero (from release 1.2).
   * - ``tap_tms``
     - in
     - 1
     - ``tap_tck`` rising
     - TAP mode select
   * - ``tap_tdi``
     - in
     - 1
     - ``tap_tck`` rising
     - TAP data in
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck`` falling
     - TAP data out
   * - ``tap_tdo_en``
     - out
     - 1
     - ``tap_tck`` falling
     - high in Shift-IR and Shift-DR


Input stream
============

A beat is taken at a rising ``clk`` edge at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tuser`` gives its kind.

.. list-table:: Input beat kinds
   :header-rows: 1

   * - ``s_axis_tuser[1:0]``
     - Kind
   * - ``x1``
     - configuration beat (bit 1 is ignored)
   * - ``10``
     - first data beat of a tile
   * - ``00``
     - data beat

Configuration beat
------------------

A configuration beat writes the pending set. Bits not listed are ignored.

.. list-table:: Configuration beat fields
   :header-rows: 1

   * - Field
     - Bits
     - Range
     - Reset value
   * - ``W``, tile width in words
     - 4:0
     - 3 to 16
     - 16
   * - ``k``, filter strength
     - 15:8
     - 0 to 255
     - 16
   * - ``offset``, distance offset
     - 31:16
     - 0 to 65535
     - 0

A beat with ``W`` outside 3 to 16 is dropped whole, so its ``k`` and
``offset`` are not taken either, and it sets the configuration error flag.
Configuration beats can arrive at any time, inside a tile too, and affect
only the tiles whose first beat comes later.

Tiles
-----

A tile starts with a data beat that has ``s_axis_tuser[1]`` high. That beat
copies the pending set into the configuration slot of the tile. The tile then
has exactly 36W data beats, the first beat included, in this order:

1. frame 0 (the current frame), then frame 1, then frame 2,
2. within a frame, rows 0 to 11,
3. within a row, words 0 to W-1.

Beat b of a tile (b from 0) therefore carries frame b / (12W), row
(b / W) mod 12 and word b mod W. Word w holds tile columns 12w to 12w+11.
Pixel i (i from 0 to 11) of a data beat is ``s_axis_tdata[10*i+9:10*i]``, and
pixel 0 is the leftmost column. ``s_axis_tdata[127:120]`` is ignored.

While ``s_axis_tvalid`` is low, the other input pins are ignored, whatever
they carry. ``s_axis_tuser[1]`` on a later beat of the tile is ignored, and
so is ``s_axis_tlast``. Sources should still set ``s_axis_tlast`` on the last beat
of a tile. A data beat outside a tile, before the first tile or between
tiles, is taken and dropped.

Back-pressure
-------------

``s_axis_tready`` is low while the core is in reset, while MBIST runs, while
the loader's four-beat write FIFO is full, and between tiles while the bank
half that the next tile goes to is still in use. In the last case
configuration beats and stray data beats wait too, because the engine cannot
tell a beat's kind before it takes it.


Output stream
=============

Each target gives one block of two beats, and blocks leave in target order,
tile by tile, with j ascending. A tile therefore gives 6W-4 beats. Pixel i
(i from 0 to 7) of a beat is ``m_axis_tdata[16*i+15:16*i]``, zero-extended
from 10 bits.

.. list-table:: Output block
   :header-rows: 1

   * - Beat
     - Pixels 0 to 3
     - Pixels 4 to 7
     - ``m_axis_tuser[0]``
     - ``m_axis_tlast``
   * - 0
     - out(0, 0..3)
     - out(1, 0..3)
     - 1 when j = 0
     - 0
   * - 1
     - out(2, 0..3)
     - out(3, 0..3)
     - 0
     - 1 when j = 3W-3

out(y, x) is the output pixel at tile row 4+y and column 4j+4+x. The usual
AXI4-Stream rules hold, so once ``m_axis_tvalid`` is high it stays high, with
stable data, until ``m_axis_tready`` is sampled high. Beats and blocks can be
separated by cycles with ``m_axis_tvalid`` low. The only exception to the
rule is a core reset (see Resets).


Configuration registers
=======================

The configuration is written in-band only. The registers are not
addressable.

.. list-table::
   :header-rows: 1

   * - Register
     - Fields
     - Reset value
     - Written by
     - Used by
   * - pending set
     - ``W``, ``k``, ``offset``
     - 16, 16, 0
     - a valid configuration beat
     - the first beat of the next tile
   * - slot 0, slot 1
     - ``W``, ``k``, ``offset``
     - 16, 16, 0
     - the first beat of a tile in that bank half
     - every target of that tile
   * - configuration error flag
     - 1 bit
     - 0
     - set by a configuration beat with ``W`` outside 3 to 16
     - ``MBIST_STATUS`` bit 12

The slots' reset values are never visible, because a tile's first beat loads
its slot before any target uses it. The error flag is sticky and is cleared
only by a core reset. MBIST does not change the pending set or the error
flag.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``tap_tms``
and ``tap_tdi`` are sampled on the rising edge of ``tap_tck``. ``tap_tdo``
changes on the falling edge, and ``tap_tdo_en`` is registered on the same
edge and is high while the controller is in Shift-IR or Shift-DR. The
instruction and the start level are written on the falling edge of
``tap_tck`` in Update-IR and Update-DR. Registers shift LSB first.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - ``0001``
     - IDCODE, loaded at Test-Logic-Reset
     - device identification
     - 32
   * - ``0100``
     - MBIST_CTRL
     - start level
     - 1
   * - ``0101``
     - MBIST_STATUS
     - result and error flag
     - 13
   * - ``1111``
     - BYPASS
     - bypass
     - 1

Every other code selects BYPASS. The block has no boundary-scan register, so
EXTEST and SAMPLE/PRELOAD are not provided. Capture-IR loads ``0001``.

.. list-table:: Data registers
   :header-rows: 1

   * - Register
     - Capture-DR loads
     - Update-DR
   * - bypass
     - 0
     - nothing
   * - device identification
     - ``32'h14E4C001``
     - nothing
   * - start level
     - the current level
     - writes the level (reset 0 by ``tap_trst_n``)
   * - result and error flag
     - the TAP's copies of done and the pass flags, and the error flag
     - nothing

.. list-table:: IDCODE
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 1
   * - 27:12
     - part number
     - ``16'h4E4C``
   * - 11:1
     - manufacturer
     - 0, assigned at chip integration
   * - 0
     - fixed
     - 1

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
core counts finished runs in a 2-bit Gray code (00, 01, 11, 10), which steps
at the end of every run, at the edge that sets the core's pass flags. The TAP
synchronizes the count and compares it with the count it last saw. When they
differ, it loads its copies, with done set to 1, at the third rising
``tap_tck`` edge after the count changed. The copies are cleared at
``tap_trst_n`` and at the rising edge that leaves Update-DR of MBIST_CTRL
after a write of 1 over 0.

Because the TAP compares counts, it needs no ``tap_tck`` edge between two
runs. A run's result reaches MBIST_STATUS within about two ``tap_tck``
periods of ``tap_tck`` running after the run has ended, even where
``tap_tck`` was stopped through the run. Where two runs
end while ``tap_tck`` is stopped, the copies take the result of the later
one. The one case in which they can hold bits of both runs' pass flags is
given in the Solingen-NLM specification, section Clocks, resets and modes.


MBIST sequence
==============

MBIST starts only while the engine is idle, that is with no tile being
loaded, no target in progress and no output beat waiting. To run it from the
TAP:

1. Stop the input stream after the last beat of a tile, and keep
   ``m_axis_tready`` high until the last block has left.
2. Load MBIST_CTRL into the instruction register.
3. If the start level can be 1, shift in 0 and pass Update-DR. Then shift in
   1 and pass Update-DR. The core arms on the low level and starts on the
   high one.
4. Load MBIST_STATUS, and capture and shift it until bit 0 reads 1. A run
   takes about 2,570 ``clk`` cycles (3.0 us) from the request, and its
   result reaches MBIST_STATUS about two ``tap_tck`` periods later.
5. Read the pass flags. A fault-free run with no configuration error reads
   ``13'h0FFF``.
6. Shift 0 into MBIST_CTRL before you ask for another run.

When the armed core sees the request with the engine idle, it first holds
``s_axis_tready`` low for five cycles. MBIST starts only if the engine is
still idle and the request still high after them. Otherwise
``s_axis_tready`` is released and the core waits for the engine to become
idle again. Once MBIST has started, ``s_axis_tready`` stays low until the
run ends. MBIST leaves every macro cleared and the engine empty, and the
stream can then resume with a new tile.


Resets
======

Core reset
----------

``rst_n`` is synchronized on both edges, so nothing happens between ``clk``
edges. Count as edge 1 the first rising ``clk`` edge at which the synchronizer
takes ``rst_n`` low:

* transfers at edges 1 to 3 complete on both streams as usual,
* the pin registers are cleared at edge 3, so ``s_axis_tready`` and
  ``m_axis_tvalid`` are low after it,
* the rest of the core is reset at edge 4 and later.

On release, count as edge 1 the first edge at which the synchronizer takes
``rst_n`` high. The core logic is reset for the last time at edge 2 and the
pin registers at edge 3. ``s_axis_tready`` can rise after edge 4 at the
earliest, so the first beat can be taken at edge 5.

``rst_n`` must stay low for at least 4 ``clk`` cycles (4.704 ns) with
``clk`` running. A shorter pulse may be missed or may reset only part of the
engine. While ``scan_mode`` is high the synchronizer is bypassed and
``rst_n`` drives the core reset directly. The pin registers and the core are
then reset at every rising edge at which ``rst_n`` is low, transfers at the
first such edge complete as usual, and ``s_axis_tready`` can rise after the
first edge at which ``rst_n`` is high.

A core reset alone:

* discards every tile, target, list and beat in the engine, including beats
  taken at edges 1 to 3, and releases both bank halves,
* returns the pending set to its reset values and clears the configuration
  error flag,
* stops a running MBIST and clears the core's pass flags. It keeps the
  count of finished runs, so it never makes the TAP load a result by itself,
* never starts MBIST. For 3 cycles after the reset the core ignores the start
  request, and then it arms only when it sees the request low,
* leaves the TAP as it is, with its instruction, start level and copies of
  the MBIST result.

An output block can be cut after its first beat, and ``m_axis_tvalid`` can
fall without ``m_axis_tready``. The output after the reset starts with the
first block of a new tile, with ``m_axis_tuser[0]`` high. The source must
resend from a tile boundary, with a configuration beat first unless the reset
values suit it.

TAP reset
---------

``tap_trst_n`` resets the TAP-domain flops asynchronously. The core also
takes it through a two-flop synchronizer on ``clk`` and holds its count of
finished runs at 00 while the synchronizer reads 0, that is from 2 to 3
``clk`` cycles after ``tap_trst_n`` falls until 2 to 3 cycles after it rises.
``tap_trst_n`` must therefore stay low for at least 40 ns (one ``tap_tck``
period) with ``clk`` running. You should release it with ``tap_tms`` high, so
that the controller stays in Test-Logic-Reset whatever the first ``tap_tck``
edge samples. A TAP reset alone:

* puts the controller in Test-Logic-Reset with IDCODE selected,
* sets the start level to 0 and clears the TAP's copies of done and the pass
  flags, its count synchronizers and the count it last saw,
* clears the core's count of finished runs, so a result that reached the TAP
  before the reset is never loaded again,
* never starts MBIST and does not disturb mission traffic. A running MBIST
  goes on to its end, and its result is loaded if the run ends after the
  reset (Requests that meet).

Test-Logic-Reset entered with ``tap_tms`` keeps the start level and the
copies.

Both resets together leave the engine and the TAP as after power-up. Their
order and overlap are free, and MBIST_STATUS bits 11:0 read 0 until a run
ends. At power-up, hold ``tap_trst_n`` low for at least 40 ns with ``clk``
running, as for a TAP reset alone.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one macro,
buffer or register, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - MBIST and mission traffic, on any macro
     - They never meet. MBIST starts only with the engine idle and holds
       ``s_axis_tready`` low until it ends. The wrapper gives the BIST port
       precedence over the functional port.
   * - window read and loader write, on one A or B macro
     - The read goes first, and the write waits in the four-beat FIFO. They
       never address the same half, because the loader writes only a
       released half and the windows start a tile only after its last write.
   * - aggregation read and loader write, on one C macro
     - The read goes first, and the write waits in the FIFO. The loader
       writes a C half only after aggregation has released it.
   * - list write and list read-back, on L0 or L1
     - The write goes first, and the read-back waits. They never address the
       same list.
   * - configuration beat and the first beat of a tile
     - They are separate beats and take effect in stream order. The first
       beat copies the pending set as written by every configuration beat
       taken before it, including one at the edge just before.
   * - pending-set write and slot copy in the same cycle
     - The slot receives the new pending set.
   * - configuration beat with ``W`` out of range before a first beat
     - The beat is dropped and the tile uses the previous pending set.
   * - first beat while the target half is still in use
     - ``s_axis_tready`` stays low until both parts of the half are released.
   * - start request while the engine is busy
     - The request waits, armed, while the engine goes on taking tiles, so
       you must stop the stream for MBIST to start. A first beat taken
       before ``s_axis_tready`` falls for the five-cycle check makes the
       core wait again. A configuration beat or a stray data beat is
       processed, and the run goes ahead. No beat is lost.
   * - start request while MBIST runs
     - No second run starts until the first has ended. If the core saw the
       level low during the run, a high level then starts a new run. Until
       the new run ends, MBIST_STATUS bits 11:0 read 0 or the result of the
       run before it.
   * - Update-DR writing 1 over 0 and a load of the TAP's copies, at one
       ``tap_tck`` edge
     - The clear wins, and the copies keep done and the pass flags at 0. The
       TAP takes the new count as seen, so that result is not loaded later.
   * - Capture-DR of MBIST_STATUS and a load of the TAP's copies, at one
       ``tap_tck`` edge
     - Capture takes the copies as they were before the edge.
   * - core reset while MBIST runs
     - The run stops, and the count of finished runs does not step, so the
       TAP loads nothing for that run.
   * - core reset between the end of a run and the TAP's load
     - The TAP loads done, and its copies hold either the run's pass flags
       or 0 for some or all macros. A core reset can turn a pass into a
       failure, never a failure into a pass.
   * - core reset with the start level held high
     - MBIST does not start. Write 0 and then 1 to start it.
   * - TAP reset while MBIST runs
     - The run goes on, and the reset clears the count. If the run ends
       after the core has seen the reset released, the end of the run steps
       the count from 00 and the TAP loads the run's result, also where
       ``tap_tck`` stops from the reset until after the end. A reset still
       low at the end is the case of the next row.
   * - TAP reset around the end of a run
     - The order is free. MBIST_STATUS bits 11:0 read 0 if the run ends
       before the reset, whether or not its result has reached the TAP, and
       the run's result if the run ends after the core has seen the reset
       released. If the run ends while the reset, as seen in ``clk``, is low
       or within the 3 ``clk`` cycles of its synchronizer, they read 0 or
       the run's result.
