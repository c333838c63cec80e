==========================
Solingen-NLM specification
==========================

Solingen-NLM is the non-local-means denoise engine of one image pipe. It reads
search tiles of the current frame and the two previous frames from a 128-bit
AXI4-Stream, compares every 8x8 target patch against 75 candidate patches,
keeps the eight best matches and writes the weighted 4x4 centre block of each
target to a second 128-bit AXI4-Stream. The engine is one flat block in ASAP7
at 850 MHz, with about 96,000 standard cells and eleven SRAM macros. The top
module and the sign-off level are both named ``nlm``.

The ports, the stream formats, the registers and the behaviour at each reset
are given in the Solingen-NLM interface specification. This document gives
the function, the structure and the budgets behind them.


Function
========

Tiles
-----

A tile is 12 rows by 12W pixels of each of three frames. Frame 0 is the
current frame, frames 1 and 2 are the previous ones. W counts twelve-pixel
words and is set between 3 and 16 by a configuration beat, together with the
filter strength ``k`` and the distance ``offset``. Tile n after reset is
stored in bank half n mod 2. Each half has its own configuration slot, which
the first beat of the tile loads from the pending set, and every target
carries its half bit through the pipeline. Every unit therefore uses the
configuration of the tile that it is working on, however the configuration
changes in the stream.

Targets and candidates
----------------------

A tile has 3W-2 targets, j = 0 to 3W-3, which are processed in order. Target
j is the 8x8 patch of frame 0 at tile rows 2 to 9 and columns 4j+2 to 4j+9.
Candidate (f, dy, dx), with f from 0 to 2 and dy and dx from -2 to 2, is the
8x8 patch of frame f at rows 2+dy to 9+dy and columns 4j+2+dx to 4j+9+dx. The
candidate number is::

   c = 25*f + 5*(dy+2) + (dx+2)          0 <= c <= 74

The distance D(c) is the sum of the absolute differences of the 64 pixel
pairs. It is at most 64 * 1023 = 65,472 and fits 16 bits. Candidate 12
(frame 0, dy = dx = 0) is the target itself and always has D = 0.

Selection
---------

The match list of a target holds the eight candidates with the smallest
(D, c) in lexicographic order, sorted ascending. A tie in distance goes to the
lower candidate number. The first entry always has D = 0. The self match
(c = 12) is in the list unless eight frame-0 candidates with lower numbers
also have D = 0, as in a flat region, and none of those lies at dy = 2.

Weights
-------

Each entry gets a 20-bit weight from its distance D, the distance d0 of the
first entry and the tile's ``k`` (8 bits, unsigned) and ``offset`` (16 bits).
Since the first entry always has D = 0, d0 is 0 in every list::

   x      = max(D - d0 - offset, 0)             16 bits
   p      = k * x                               24 bits
   n      = p >> 4
   f      = p & 15
   weight = (n >= 20) ? 0 : (LUT[f] >> n)       20 bits

LUT[f] is round(2^19 * 2^(-f/16)), rounded half up. The weight is therefore
within one of 2^19 * 2^(-k*x/16), and halves for every 16/k units of x. The first
entry always has weight 524,288.

.. list-table:: Exponent table
   :header-rows: 1

   * - f
     - LUT[f]
     - f
     - LUT[f]
   * - 0
     - 524288
     - 8
     - 370728
   * - 1
     - 502060
     - 9
     - 355010
   * - 2
     - 480774
     - 10
     - 339959
   * - 3
     - 460391
     - 11
     - 325546
   * - 4
     - 440872
     - 12
     - 311744
   * - 5
     - 422180
     - 13
     - 298527
   * - 6
     - 404281
     - 14
     - 285870
   * - 7
     - 387141
     - 15
     - 273750

An entry is stored as a 28-bit word.

.. list-table:: Match-list entry
   :header-rows: 1

   * - Bits
     - Field
   * - 27:26
     - frame f
   * - 25:23
     - dy + 2
   * - 22:20
     - dx + 2
   * - 19:0
     - weight

Aggregation and output pixel
----------------------------

Output position (y, x), with y and x from 0 to 3, is tile row 4+y and column
4j+4+x, the centre 4x4 of the target. With entry m holding frame f_m, offsets
dy_m and dx_m and weight w_m, and P_f the tile of frame f::

   A(y,x) = sum over m of w_m * P_fm[4+dy_m+y][4j+4+dx_m+x]     32 bits
   S      = sum over m of w_m                                   23 bits
   R      = floor(2^38 / S)                                     20 bits
   A'     = A >> 8                                              24 bits
   out    = (A' * R + 2^29) >> 30                               10 bits

Because 2^19 <= S <= 2^22, R lies between 2^16 and 2^19. A is at most
1023 * S, below 2^32, and A' * R is at most 1023 * 2^30, so ``out`` never
exceeds 1023 and no clamp is needed.

The products of target j use tile rows 2 to 9 and columns 4j+2 to 4j+9 of each
frame. Those columns are words floor((4j+2)/12) to floor((4j+9)/12) of each
row, which is one word when j mod 3 = 0 and two words otherwise.


Units and pipeline
==================

The flop and cell counts below are the planning estimates of the first plan,
which followed the statement's estimate of about 50,000 cells. The synthesized
design at 16 lanes holds about 96,000 cells and 16,900 flops, and that is the
planned size from RTL freeze on. The lanes (about 1,070 cells each against
500), the aggregation unit (about 25,000 cells against 6,500, mostly its
eight multipliers and sixteen 32-bit accumulators) and the windows make the
difference, as run synth-1 records. Twelve lanes would save about 4,300
cells and miss the throughput goal. Measured counts are listed under Figures
from the runs.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
     - Flops
     - Cells
   * - ``nlm_loader``
     - input pin registers, pending set and slots, bank writes, four-beat
       write FIFO, error flag
     - 700
     - 2,500
   * - ``nlm_window``
     - three 12x12 frame windows with a 12x4 staging column each
     - 5,760
     - 12,000
   * - ``nlm_slot`` (2)
     - 8x12 band register per slot, dy shift and dx select
     - 1,920
     - 10,000
   * - ``nlm_lane`` (``LANES``)
     - absolute differences and row sum of one patch row a cycle
     - 1,600
     - 8,000
   * - ``nlm_select``
     - sorted list of eight, two inserts a cycle
     - 250
     - 2,000
   * - ``nlm_weight``
     - two exponent units
     - 300
     - 2,500
   * - ``nlm_aggregate``
     - entry register, central-row reads, eight multipliers, reciprocal,
       normalization
     - 1,400
     - 6,500
   * - ``nlm_output``
     - output block buffer, output pin registers
     - 300
     - 1,000
   * - ``nlm_mbist`` and collars
     - March C- on all eleven macros
     - 500
     - 4,500
   * - ``nlm_tap`` and synchronizers
     - IEEE 1149.1 controller, MBIST registers
     - 150
     - 700
   * - Total
     -
     - 12,900
     - 49,500

Placement adds hold buffers that synthesis does not count. About five are
expected on each of the 1,314 macro inputs (9 x 138 on the 256x128 macros and
2 x 36 on the 64x28 macros), and more on the shift paths between neighbouring
scan flops. The clock-tree stage adds about 9,000 hold buffers and the clock
tree about 2,100 cells, so the placed and routed design holds about 140,000
instances, within 1.5 times the planned 100,000 cells that sign-off allows.

Matching
--------

The parameter ``LANES`` (12 or 16, default 16) sets the size. A lane computes
the absolute differences and the row sum of one patch row a cycle, so eight
lanes finish one candidate a cycle. Slot A feeds lanes 0 to 7 and slot B the
rest. Lane r in either slot compares against target row r, which is frame 0
window row r+2, columns 2 to 9.

The three frame windows hold tile columns 4j to 4j+11 of rows 0 to 11 for
target j. A slot loads its band with window rows dy+2 to dy+9 of one frame,
selects eight pixels at column dx+2 for each of the five dx offsets, and then
shifts in the next row for the next dy. At a target boundary every window
shifts left by four pixels and takes in its staging column, which was read
from the banks during the previous target. The bands load at the same edge
from the shifted view, so no bubble is needed. At a tile start every window
row is loaded whole from word 0.

The lane pipeline is band and dx select, absolute differences (register), row
sum (register), candidate sum over eight lanes (register) and selection
insert. ``nlm_select`` inserts both new distances of a cycle into its sorted
list in one cycle. After the 75th distance the list is passed on and the next
target starts with an empty list.

Weights and aggregation
-----------------------

The two exponent units of ``nlm_weight`` pass the entries, two a cycle,
straight into the eight-entry register of ``nlm_aggregate`` when that unit is
free. Every list is also written into the 64x28 buffer of its target's parity
(L0 or L1, eight lists each), with the target's half bit and index in a
16-entry side FIFO. When aggregation is still busy, it later reads the list
back from the buffer.

Aggregation starts when the eighth weight is out. It reads each central row
(tile rows 2 to 9, one or two words) of each frame once, from that frame's C
macro, with the three C macros in parallel, and accumulates every match that
covers the row with eight pipelined multipliers. It forms the reciprocal of
the weight sum while the products accumulate and scales the sixteen sums at
the end. ``nlm_output`` sends the block as two beats.

Latency
-------

From the last distance of a target entering selection to that target's last
output beat, at most 48 clk cycles pass, provided that ``m_axis_tready`` has
been high since the previous target's last beat and no list is waiting in L0
or L1. An immediate assertion in the RTL checks this bound in every
simulation. Seen at the ports, on an idle engine with ``m_axis_tready`` high,
the last beat of target j leaves at most 67 + C * (j + 1) cycles after the
tile's last input beat (C = 38 at 16 lanes, 50 at 12). The 67 cycles are the
48 below, the tile start of at most 16 cycles and 3 cycles from the pin to
the bank. The budget of the 48 cycles is:

.. list-table:: Latency, worst case
   :header-rows: 1

   * - Step
     - Cycles
   * - list final, pair landed and list handed on
     - 3
   * - threshold, then eight exponents, two a cycle
     - 7
   * - central rows, two matches a cycle
     - 23
   * - pick, multiplier and accumulation stages
     - 5
   * - reciprocal scaling and rounding of rows 0 and 1, first beat
     - 5
   * - rows 2 and 3, second beat
     - 2
   * - Total
     - 45

This leaves 3 cycles of margin. The registered select insert, the registered
weight threshold and the pick stage of aggregation each add one cycle, which
the timing at 850 MHz needs. The read count of the row step is the same
wherever the matches lie, but the products bunch on the rows of the matches,
and the worst case has them on rows 6 to 9, which are read last. At most seven
of the eight matches can lie there (see Selection). The back-end unit
simulation of the final RTL measures 45 cycles in that case, the highest
of its runs.

The assertion in ``nlm_output`` checks every target whose list went straight
from the exponent units to aggregation, so no list was waiting, and for which
``m_axis_tready`` has been high since the target's last distance and since
the previous block's last beat.

Throughput
----------

A target costs 75 candidates of 8 rows, or 600 lane-cycles. At 16 lanes two
candidates finish a cycle. Slot A runs the 25 offsets of frame 0 and then the
first 13 of frame 2, slot B runs frame 1 and then the last 12 of frame 2, so a
target takes 38 cycles and slot B is idle in the last one. At 12 lanes slot
B's four lanes take two cycles a candidate, slot A runs frames 0 and 1 and
slot B runs frame 2, in 50 cycles. A synthesis at 12 lanes gives 92,455 cells
against 96,013 at 16, a saving too small to give up the throughput goal, so
``LANES`` stays 16.

The tile start costs at most 16 cycles a tile. At W = 16 (46 targets) that gives
(46 * 38 + 16) / 46 = 38.35 cycles a target, and about 40.3 at W = 3. The
specification's goal of 38.5 cycles a target on the sustained workload
(W = 16 tiles back to back, a beat offered every cycle, ``m_axis_tready``
always high) therefore leaves 23 cycles a tile for the tile start and any
stall.
Each target yields 16 pixels, so 38 cycles are 358 Mpixel/s at 850 MHz and
38.35 cycles are 355 Mpixel/s. The ``workload`` bench run measures 38.087
cycles a target (function sign-off run of ``make ci-function``). At 12 lanes the engine delivers 272 Mpixel/s,
above 4K30 (249 Mpixel/s).


Memories
========

.. list-table:: Macros
   :header-rows: 1

   * - Instances
     - Macro
     - Content
   * - ``A0 B0 A1 B1 A2 B2``
     - ``fakeram_256x128``
     - frame f, even rows (A) and odd rows (B), for matching
   * - ``C0 C1 C2``
     - ``fakeram_256x128``
     - frame f, rows 2 to 9, for aggregation
   * - ``L0 L1``
     - ``fakeram7_64x28``
     - match lists of even and odd targets

Layout
------

Each 256x128 macro holds two tiles, one in each half of its address space, so
the loader can write tile n+1 while the engine reads tile n. Row r, word w of
frame f is written to A_f (r even) or B_f (r odd) at address
``{half, (r>>1)*W + w}``, and rows 2 to 9 also to C_f at
``{half, (r-2)*W + w}``. The low part of each address is 7 bits. Bits 119:0
of the macro word hold the twelve pixels, pixel 0 in bits 9:0, and bits
127:120 are written 0. L0 and L1 hold eight lists of eight entries each, and
the writer selects the list's slot.

Every macro is single-port, with a read latency of one cycle. The wrapper
(``nlm_sram_256x128`` or ``nlm_sram_64x28``) selects between the functional
port and the BIST collar and forces the chip enable low while ``scan_en`` is
high. The project keeps its own behavioural models of both macros, because
the kit's 64x28 model is empty and its 256x128 model ORs writes into the
stored word. The kit's timing views of the macros are typical-only, so every
timing and power figure that involves a macro is an estimate.

Access order and release
------------------------

In each cycle a macro serves one request, in this order of precedence: MBIST,
window reads, aggregation reads, loader writes. On L0 and L1 the weight
unit's list writes go ahead of aggregation read-back, so the newest list is
never held up. The loader keeps up to four beats in its write FIFO while it
waits for a free cycle.

A half of the A and B macros is released by the windows' last read of its
tile. A half of the C macros, together with its configuration slot, is
released by the aggregation unit's last read of its tile. The loader accepts
the first beat of a tile only when both parts of the half that the tile goes
to are released, and both halves are free after reset. The lanes therefore
run at most one tile ahead of aggregation, and fewer than 16 lists can wait
at small W.

Bandwidth
---------

At 16 lanes a target takes 38 cycles. The table gives the accesses of one
macro in that time.

.. list-table:: Macro accesses a target
   :header-rows: 1

   * - Macro
     - Reads
     - Writes, W = 16
     - Writes, W = 3
     - Busy cycles, at most
   * - A_f, B_f
     - 6 (staging column), 12 at a tile start
     - 2.1
     - 2.6
     - 9 of 38
   * - C_f
     - 8 (j mod 3 = 0) or 16
     - 2.8
     - 3.4
     - 20 of 38
   * - L0, L1
     - 8 when a list is read back
     - 8 for a target of its parity
     - 8 for a target of its parity
     - 16 of 38

The writes follow from 6W words a tile in each A or B macro and 8W in each C
macro, over 3W-2 targets. Since no macro is busy for more than about half of
a target, the writes always find free cycles, and the loader can run ahead of
the engine until it reaches a half that has not been released.


Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - core, in ``func`` and ``mbist``
   * - ``scan_clk0`` to ``scan_clk3``
     - 4 ns, rising edges at 0, 1, 2 and 3 ns in shift, all at 0 in capture
     - scan group 0 to 3, in ``shift`` and ``capture``
   * - ``tap_tck``
     - 40 ns, asynchronous to the others
     - TAP, in every mode

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Core clocked by
   * - ``func``
     - 0
     - 0
     - ``clk``
   * - ``mbist``
     - 0
     - 0
     - ``clk``, with the BIST controller driving the macros
   * - ``shift``
     - 1
     - 1
     - ``scan_clkN`` for group N, staggered
   * - ``capture``
     - 1
     - 0
     - all four scan clocks together

Each mode has its own SDC. Four signals cross between ``clk`` and
``tap_tck``, each through a two-flop synchronizer (``nlm_sync``) or qualified
by one, and ``tap_trst_n`` enters the core through a synchronizer of its own.
``tap_tck`` is not put in a clock group with the core clocks. Instead, every
crossing between the TAP and the core is bounded by a ``set_max_delay`` of
one ``clk`` period (1,176 ps) without clock latency, and has no hold check.
The same bound applies in shift and capture, to the scan clocks.
``tap_trst_n`` keeps the bound of its port, half a ``tap_tck`` period, into
the core as well.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - MBIST start level
     - ``tap_tck``
     - ``clk``
     - two-flop synchronizer, arm rule after a core reset
   * - MBIST count of finished runs
     - ``clk``
     - ``tap_tck``
     - 2-bit Gray count, stepped at the end of every run. One two-flop
       synchronizer per bit, both stages cleared by ``tap_trst_n``. The TAP
       loads its copies when the synchronized count differs from the count
       it last saw, so no ``tap_tck`` edge is needed between two runs. At
       most two runs can end while ``tap_tck`` is stopped, because a new run
       needs the start level seen low during the run before, and the count
       tells two steps from none
   * - MBIST pass flags
     - ``clk``
     - ``tap_tck``
     - data, sampled without a synchronizer when the TAP loads. They change
       only at the edge at which the count steps and are kept through the
       next run, so they are stable for a whole run (about 2,570 ``clk``
       cycles) after the count steps. A load can meet a change of the flags
       in one case only: ``tap_tck`` stops, or runs slower than a run,
       between the count's change reaching the TAP and the load edge, and
       the next run ends exactly at the load edge. The copies then hold bits
       of two complete runs' flags. This is a known limitation of sampling
       without a handshake
   * - configuration error flag
     - ``clk``
     - ``tap_tck``
     - two-flop synchronizer
   * - TAP reset
     - ``tap_trst_n``
     - ``clk``
     - two-flop synchronizer without reset (``mbist.tap_reset_sync``). The
       core clears its count of finished runs while the synchronizer reads
       0. The 40 ns minimum of the TAP reset (34 ``clk`` cycles) covers the
       synchronizer's 3 cycles, provided ``clk`` runs during the reset

``rst_n`` is synchronized on both edges by ``nlm_reset_sync`` on ``clk``. The
synchronized reset clears the ``s_axis_tready`` and ``m_axis_tvalid`` pin
registers one cycle ahead of the rest of the core logic, and on release the
core logic leaves reset one cycle ahead of the pin registers, so no port takes
a transfer while the logic behind it is in reset. There is no asynchronous
path from ``rst_n``, and core flops use the reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. In ``scan_mode`` the synchronizer
is bypassed and ``rst_n`` drives the core reset directly. ``tap_trst_n``
resets the TAP-domain flops asynchronously. In the core it clears only the
count of finished runs, through its synchronizer, and in scan test it also
holds the SRAM read data (section Read data in scan test). The cycle-level
behaviour and the minimum lengths are given in the interface specification,
section Resets.


Test
====

Scan
----

Scan is inserted by the flow's own script, because OpenROAD's scan
replacement fails on ASAP7. The script swaps every core flop to ``SDFHx*``,
assigns the flops to four groups as vertical stripes of equal flop count from
west to east, inserts four test clock multiplexers at the southwest clock
entry (``scan_mode`` selects ``scan_clkN`` for group N), clones clock gates so
that none feeds two groups, and stitches four chains per group by location,
balanced to one flop. Chains never cross groups. The TAP-domain flops, the
reset synchronizer stages and the spare flops stay out of the chains, and the
scan-chain description lists them with the reason.

.. list-table:: Scan as inserted (stage ``dft`` of run clean-5)
   :header-rows: 1

   * - Item
     - Count
   * - scan flops
     - 16,889, groups of 4,223, 4,222, 4,222 and 4,222
   * - chains
     - 16 of 1,055 or 1,056 flops
   * - test clock multiplexers
     - 4 SLVT ``AO22x2`` at the clock entry
   * - clock gates
     - 77 from synthesis, 52 cloned per scan group
   * - registers outside the chains
     - 270 (76 on ``tap_tck``, 3 reset synchronizer stages, 191 spare flops)

Every clock gate is ``nlm_clock_gate``, a wrapper around
``ICGx2_ASAP7_75t_L`` with ``SE`` on ``scan_en``.

Functional paths still cross between groups. In shift the groups' edges are
1 ns apart, so a path from group k to group k+1 would be timed in 1 ns. The
shift SDC therefore sets ``scan_en`` to 1, which removes the D-pin checks of
the scan flops (the SDFH Liberty conditions them on SE). The clock-gate
enables and the macro inputs are not sampled in shift, but their drivers lie
in other groups, so they are bounded by one shift period (4 ns) and have no
hold check. In capture the four scan clocks share one waveform, are timed
together as related clocks, and carry a source latency of -25 ps early and
+25 ps late each, which covers the skew allowed between their pins. The capture SDC also times ``scan_en`` to every load. The
flow's repair SDC leaves ``scan_en`` free, so that hold is repaired on shift
paths behind clock gates as well.

``scan_en`` reaches its 16,971 loads through a buffer tree that the placement
stage builds once the cells are placed (``flow/fanout_tree.tcl``). Each leaf
is a ``BUFx4f`` at the middle of up to 48 loads, and each level above it a
``BUFx12f`` at the middle of up to 10 buffers, 394 buffers in all in run
clean-5. ``tap_trst_n`` gets the same tree for its 73 loads. The clock-tree
stage copies clock gates whose registers span several subtaps, and each copy's
``SE`` pin would hang on the leaf of the original gate, so that stage builds
the ``scan_en`` tree again below the port's input buffer with the copies among
its loads. The power recovery on the global routes leaves both trees as they
are, since their three-cycle paths would otherwise let it take every buffer
down to ``BUFx2``. The capture paths through the tree have over 0.5 ns of
slack. Other nets get buffers only where the
resizer finds a slew, capacitance or wire-length violation or a failing path.
The capture-mode skew of 50 ps between the groups costs about 3,800 hold
buffers on paths between groups (run recovery-1).

Read data in scan test
----------------------

The SRAM read data is held at zero in scan test. Each SRAM wrapper
ANDs every read-data bit with the inverse of ``read_hold``, which is
``scan_mode`` high with ``tap_trst_n`` low, the state in which the tester
holds the block through shift and capture. The registers behind the macros
then capture zeros in capture mode whatever the pattern. In ``func`` and
``mbist`` ``scan_mode`` is low and the read data passes unchanged.

With the TAP out of reset the read data passes even while ``scan_mode`` is
high. The engine must keep working in that state, since a core reset with
``scan_mode`` high and the scan clocks following ``clk`` is part of the
function (the reset bypass, case S1 of the design review). A hold on
``scan_mode`` alone failed that case: the locked testbench's ``reset_core``
runs sent a tile with ``scan_mode`` high and got wrong output blocks (run
x-bounding-1). ``scan_mode`` is a case-analysis constant in every mode, so in
``func`` and ``mbist`` the gates are transparent to timing too, and no timing
exception is added. In ``capture`` the hold is a path from ``tap_trst_n``,
which its existing bound of half a ``tap_tck`` period covers.

The macro arrays are not initialized for test, and in release 1.1 up to 2,316
scan flops could capture an unknown value: the MBIST collar words (9 x 128 and
2 x 28), ``front.window.bank[*].value`` (6 x 120),
``aggregate.read_word_q`` (3 x 120) and ``weight.readback_data`` (28). The
project's scan X check, which loads zeros, ones and random bits and captures
after each load, found 1,180, 1,164 and 748 of them unknown on release 1.1's
final netlist (run x-bounding-2, ``make scan-x-bad``), 2,316 different flops
in all. On every final netlist from release 1.2 on it found none (release
1.4: run clean-7).

Two methods were measured on release 1.1's final database (run clean-3b,
the read-path script of release 1.2). Gating the read data at the wrapper puts
one AND gate on every path from a macro to a register. Those paths have
788 ps of setup slack at SS or more (L0 to ``weight.readback_data``) and
110 ps of hold slack at FF or more, so a gate of about 35 ps costs nothing.
It takes 1,208 gates, an inverter, an OR gate and a buffer tree of about 45
cells. Holding the loads off in capture would gate the 15 enable nets of the 93 clock
gates in front of these registers (worst enable setup slack 491 ps at SS) and
needs a hold path for the 28 flops of ``weight.readback_data``, which have no
enable, about 45 cells in all.

The read data is gated at the wrapper, where the unknown values arise, for
two reasons. First, it covers every register that samples the read data, the
collar compare and any later reader included, without a rule for each. Second,
it loses fewer faults. With the gate, the registers still capture in every
pattern, so the clock-gate enables and the stuck-at-1 faults of the D paths
stay testable (load a 1, enable the register, capture the 0). With the loads
held off, the enable cones of the 15 nets and both stuck-at faults of every D
path would be lost. The area and power of the 1,208 gates lie within release
1.1's targets.

The following stay untestable by scan with the gate in.

- the macros themselves and their read-data pins up to the gates' A inputs
  (MBIST covers the arrays)
- stuck-at-0 faults on the gates' outputs and on the D paths that they feed,
  since the registers capture only zeros there
- the select of the read-data multiplexer in front of
  ``weight.readback_data`` and the logic that feeds only that select, since
  both of its data inputs are zero in capture
- the inverter and gate that form ``read_hold_n``, its buffer tree and the
  gates' B inputs. A stuck-at-1 there opens the gates in capture, and a
  stuck-at-0 gives the value that test holds anyway. MBIST detects stuck-at-0
  on the B paths, since it reads through the gates.
- the logic into the macro inputs (address, write data, enables), whose
  effect reaches no flop through the gated read data

Release 1.2 made the change as an ECO on release 1.1's routed layout, so
that release 1.1 still rebuilt from its own RTL. From release 1.3 the hold is
part of the RTL (``nlm`` forms ``read_hold`` and both wrappers gate their
read data), and the layout is built from its synthesis. Synthesis keeps one
``AND2x2`` for each of the 1,208 read-data bits and forms ``read_hold_n``
with an inverter on ``tap_trst_n`` and a ``NAND2`` with ``scan_mode``. Its
netlist is the same, byte for byte, as the synthesis that release 1.2 used as
the reference for equivalence.

MBIST
-----

``nlm_mbist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; up r0) on all eleven macros in parallel at 850 MHz, one operation a
cycle on whole 128-bit or 28-bit words, with all-0 and all-1 backgrounds. A
run takes 2,560 cycles, and the 64-word macros take their 640 operations at
the first 64 addresses of each element. It
keeps one pass flag per macro, cleared by a core reset and written at the end
of every run, 1 only when the complete run found no error in that macro. At
the same edge it steps a 2-bit Gray count of finished runs, which a core
reset keeps and a TAP reset clears. Mission traffic is held off while MBIST
runs, and MBIST leaves every macro cleared and the engine empty.

The start request is a level in the TAP that crosses to ``clk`` through a
two-flop synchronizer. After a core reset the core ignores the synchronizer
output for 3 cycles, until it has refilled from the TAP level, and then arms
only when it sees the request low. It starts MBIST on a high request while
armed and while the engine is idle, after a short check with the input held
off, and disarms at the start. A reset of
either domain therefore never starts MBIST. The count and the pass flags
cross back to ``tap_tck``, where the TAP keeps its own copies of done and the
pass flags and loads them when the count changes. A core reset clears the
core's pass flags but not the count, so it never makes the TAP load a result
by itself and cannot make a run read as a pass that it did not find.

TAP
---

``nlm_tap`` is an IEEE 1149.1 controller with a 4-bit instruction register
and the instructions BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS. The block
has no boundary-scan register, because chip boundary scan belongs to the SoC.
The instructions and registers are given in the interface specification,
section TAP.


Floorplan
=========

Outline
-------

The die is a 1.3:1 rectangle with a margin of 2.16 um around the core, sized
for a starting utilization of 53% (synthesized cells, taps and macros over the
core area). The outline was fixed at RTL freeze from the synthesis of the
frozen RTL (run route-4), which gives 96,117 cells and 26,095.1 um2. That
figure counts each macro at its Liberty area, 9 * 1,375.94 + 2 * 75.25 =
12,534.0 um2, so the standard cells take 26,095.1 - 12,534.0 = 13,561.2 um2.
The floorplan stage reads the same cell area from the LEF sizes and counts the
macros at their LEF size, 9 * 16.72 * 84 + 2 * 14.63 * 6 = 12,815.9 um2.

The stage inserts taps and end cells in a trial outline (5,043 cells,
147.1 um2), removes them and sizes the core for the sum. With the die at
1.3:1, a core of height h is 1.3 * (h + 4.32) - 4.32 wide::

   A = (13,561.2 + 12,815.9 + 147.1) / 0.53 = 50,045.7 um2
   1.3 * h^2 + 1.296 * h = A               h = 195.71 um
   w = 1.3 * (195.71 + 4.32) - 4.32        w = 255.72 um

The built core is 256.5 by 196.32 um, in a die of 260.82 by 200.64 um
(52,330.9 um2), and the difference is rounding. The stage rounds the core
height to the macro height (84 um) plus whole steps of 2.16 um, eight rows of
0.27 um, so that a macro flush with the north edge stands on a row and its M4
pins on M4 tracks. The 51.72 steps above 84 um round to 52, which gives
84 + 52 * 2.16 = 196.32 um and a die height of 200.64 um. The die width is
then 1.3 * 200.64 = 260.83 um and the core width 256.51 um, which the stage
puts on the 0.054 um site grid as 4,750 sites, or 256.5 um. The ratio holds
for the die, so the core itself is 1.31:1. The core holds 727 whole rows
(196.29 um), and the stage extends it by the remaining 30 nm to the full
height, which the macro row fills. The rounding adds 310 um2 (0.6%) of core,
50,356.1 um2 against 50,045.7 um2.

After the macros are placed, the stage inserts 7,720 taps and end cells
(225.1 um2), and the starting utilization is (26,377.0 + 225.1) / 50,356.1 =
52.83%, as ``make check-start-chains`` measured in run clean-1. Release 1.3's
RTL, with the read-data gates, starts at 53.15% (13,724.6 um2 of cells, run
clean-5). Placement, its repair and the clock tree raise the utilization to
58.5% on the final layout of release 1.4 (run clean-7, 16,663 um2 of cells
without fill, the spare cells included). The first plan, with about 7,000 um2
of cells, had foreseen a core of about 221 by 170 um.

Macro row and channels
----------------------

The nine 256x128 macros (16.72 by 84 um) stand in one row along the north
edge, in data-flow order from west to east: A0 B0 A1 B1 A2 B2 C0 C1 C2. They
are mirrored in pairs (MY and R0), so that each pair's pins face a shared
10 um channel, and C2 faces a channel of its own. Nine macros and five
channels give about 204 um. No macro is rotated by 90 degrees, because their
pins are on M4. A channel holds the inputs of the read-word registers, the
combinational part of the BIST collars and the hold buffers. The clocked
collar registers stay in the logic band, close to the clock tree.

Logic band
----------

The logic band below the macro row is about 83 um high and follows the same
flow: the loader at the west edge, then one compact matching core of the
three windows, both slots and the lanes under A1 to B2, then selection and
weights, then L0, L1 and aggregation under C0 to C2, and the output stage at
the east edge. The windows sit together beside the slots, because a band
load draws on all 4,320 window bits at once and those wires must stay short.
Only registered bank words (120 bits a macro) travel from the channels.

Pins
----

The input stream pins are on the west edge and the output stream pins on the
east edge, both below the macro row. Scan and TAP pins are on the south edge,
with each group's scan ports under its stripe. All clock pins and ``rst_n``
are at the southwest corner.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps over the whole core (M5
reaches the macros' M4 supply pins), M7 straps and an M8 and M9 mesh over the
whole block. Signals use M1 to M7 only. The bumps of each rail are on a 50 um
grid, VDD at (25+50i, 25+50j) um and VSS at (50+50i, 50+50j) um from the die
origin, each a 16 um pad that feeds the M9 straps under it. This bump map is
an assumption that chip integration must confirm. The die's corners and edge
bands lie up to 70 um from a bump of one rail and are fed from one side only,
so the M8 and M9 mesh is sized for the corners rather than the interior. It
has 1.96 um straps every 10 um per rail on both layers, just under the
deck's 2 um maximum width, since these layers carry no signal. Release 1.0
had 1.6 um straps.

The two small macros, L0 and L1, are 6 um high, so only one core M6 strap of
each rail crosses them. Their own grid adds M5 straps every 1.08 um over the
macro, joined to its M4 supply pins, and M6 straps every 1.08 um, joined to
the core's M7 straps. With the single M6 strap of release 1.0, L1 had the
worst functional drop of the die (2.39% on VDD, run clean-1). With the M6
straps it is still the worst point of VDD, but within the limit (see Figures
from the runs). The IR script reports the worst drop in each corner of the
die.

The functional case is the specification's peak: 1.25 times the power of the
sustained workload's steady state, with every lane busy, judged as 2.4% at
that power. The steady state runs from the last block of the workload's first
tile to its last block (the bench's ``busy_from_ns`` and ``busy_to_ns``,
3,119.3 to 9,300.4 ns on the RTL). Sign-off takes the power on that window,
and the functional IR map reads a dump of the same window from the gate-level
workload run.


Spare cells
-----------

Release 1.3 carries spare cells, so that a later functional fix can be made
in the metal layers alone (integration notes, Metal-only ECO). They come in
clusters, one near each node of a grid over the standard-cell area, and each
cluster holds one cell of each type below. The types are ones that the
netlist itself uses, at the RVT threshold, since a metal-only change cannot
change a cell's threshold and RVT leaks least.

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cell
     - Use
     - Inputs
   * - ``INVx2``, ``BUFx4``
     - inversion, a buffer or a stronger driver
     - 1 each
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - two-input logic
     - 2 each
   * - ``AOI21x1``, ``OAI21x1``
     - three-input logic in one stage
     - 3 each
   * - ``XOR2x2``
     - a parity or compare bit
     - 2
   * - ``DFFHQNx1``
     - a register without scan
     - 2 (``D``, ``CLK``)
   * - ``TIELOx1``
     - ties the cluster's 20 inputs low
     - none
   * - ``TIEHIx1``
     - a spare high level for a fix
     - none

Every input of a cluster, the flop's clock included, is tied to the
cluster's ``TIELO``, and every output is left open. Cells are named
``spare_NNN_cell`` (for example ``spare_042_nand2x1``) and their tie net
``spare_NNN_tie``. A cluster is two abutting rows, 48 and 40 sites wide
(2.59 um by 0.54 um), of 1.283 um2.

The spacing follows from the setup slack that a fix can expect. On release
1.2's final layout (run x-bounding-2), 95% of the 35,828 mission-mode
endpoints have more than 131.6 ps of setup slack at SS (the worst has
21.7 ps, the 1st percentile 67.4 ps and the median 840 ps), so a fix can
expect 130 ps. A spare put into a path adds its own delay and two wires, from
the driver to the spare and from the spare to the load, each as long as the
distance to the spare. With the setup goal of 10 ps kept, 120 ps remain for
both. ``scripts/spare_spacing.py`` computes that cost from the kit's SS RVT
tables, the kit's signal wire (32.3 ohm/um, 0.173 fF/um), an x1 driver
(``NAND2x1``), 0.6 fF loads, the slew that the first wire gives the spare,
and the 5% late derate.

.. list-table:: Cost of a fix through a spare at SS
   :header-rows: 1

   * - Distance
     - ``INVx2``
     - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``
     - ``AND2x2``, ``OR2x2``, ``BUFx4``
     - ``XOR2x2``
   * - 16 um
     - 55.0 ps
     - 68.6 to 75.7 ps
     - 78.1 to 83.9 ps
     - 97.1 ps
   * - 20 um
     - 66.4 ps
     - 82.2 to 89.9 ps
     - 89.0 to 94.6 ps
     - 107.9 ps
   * - 24 um
     - 78.6 ps
     - 96.3 to 104.4 ps
     - 100.2 to 105.5 ps
     - 119.0 ps

So the distance from the centre of any standard cell to the centre of the
nearest spare of each type must not exceed 24 um, measured in x plus y. A
weaker driver than x1 (an ``xp33`` cell has about three times its
resistance) or a path with less slack needs a nearer spare or a stronger
spare (``BUFx4``) in front of it.

The grid has 17 by 13 nodes at a pitch of 15.1 um. Inside the grid the worst
distance to a node is one pitch, 15.1 um, which leaves room for the cells
beside a macro or in the south band, where a node has no room. A cluster
goes on the free sites nearest its node, within half a pitch, found by
querying the rows, the placed cells and the blockages. That moves the nodes
near a bank channel into the channel, so each of the five 10 um channels
gets a cluster every 15.1 um of its depth. A cluster keeps 2 um from every
macro (the 1 um halo and 1 um more). More would leave no room for a
2.59 um cluster in a channel, whose cells would then be 40 um or more from a
spare. It stays off the soft blockages at the channel mouths, and out of the
lowest 5.4 um of the core, where the four clock trunks run east from the test
clock multiplexers with their first stages (release 1.2: trunk buffers at
y = 2.2 to 3.0 um). Of the 221 nodes, 30 lie inside a macro, too far from
any free site, and take no cluster. That leaves 191 clusters of 2,292 cells
and 245 um2, 1.5% of release 1.2's standard-cell area. A cluster leaks at
most 30 nW at SS in any input state (the kit's SS RVT tables), 5.7 uW for
all of them, so the spares add 0.5 points of utilization and draw no current
that moves the IR drop.

The placement stage inserts the clusters before global placement
(``flow/spares.tcl``), so that the placer spreads the logic around them.
They are fixed and don't-touch, so repair, resizing, power recovery and
buffering leave them alone. Scan stitching takes only flops with a scan
input, so the spare flops join no chain, and fill takes only free sites.
``make check-spares`` counts them by type and region, checks their ties and
open outputs, and measures the worst distance of each type against the
24 um limit, on the placed database in CI and on the final layout.

Clocking
========

Every clock enters at the southwest corner, and the registers of each scan
group fill one vertical stripe of the logic band and the channels above it
(group 0 from x = 3 to 55 um, group 3 from x = 172 to 257 um). Group 3's
root is about 290 um of wire from the clock pins, so the trunk to that stripe
sets the length of every trunk, and the distribution inside each stripe sets
the skew. The tree is built by the clock-tree stage (``flow/cts.tcl``) from
the floorplan and the registers' positions. The tree builder of the tool
builds only the TAP clock's small tree.

Structure
---------

The clock port buffers and the four test clock multiplexers stand at the
clock entry. Each multiplexer passes ``clk`` in mission mode and its group's
scan clock in test mode, so one trunk and one distribution serve every mode of
a group. Multiplexers at the group roots would have needed a trunk for
``clk`` and another for the scan clock to every root, twice the trunk wiring
for the same delay, and the scan and mission paths would no longer share their
latency.

.. list-table:: Levels of the tree of one group
   :header-rows: 1

   * - Level
     - Cell
     - Placement
     - Count a group
   * - clock port buffer
     - ``BUFx12f``
     - clock entry
     - 1, shared
   * - test clock multiplexer
     - ``AO22x2``
     - clock entry
     - 1
   * - trunk
     - ``BUFx12f``, the last one ``BUFx6f`` to ``BUFx24`` after balancing
     - beside the multiplexer, then every 97 um along a path of 290 um
     - 3
   * - root delay
     - ``BUFx16f``
     - 1 um south of the root, only where it fits into the group's gap
     - none, or one
   * - root
     - ``BUFx12f``, or ``BUFx6f`` to ``BUFx24`` after balancing
     - middle of the stripe's registers
     - 1
   * - tap
     - ``BUFx16f``
     - middles of the stripe's quadrants
     - 4
   * - subtap
     - ``BUFx16f``, ``BUFx24`` above six loads
     - middles of the quadrants' quadrants, split in parallel above twelve loads
     - 16 and more
   * - gate
     - ``ICGx2`` or ``ICGx4``, or a branch buffer for free-running registers
     - middle of its registers
     - 100 to 200
   * - leaf
     - ``BUFx6f``
     - middle of up to 20 registers
     - about 300

Every cell of the clock path is SLVT. The tree has about 1,900 cells of some
120,200 on the final layout without fill (run clean-7), which stays far below
the 28% SLVT share. The trunks, the
nets from the roots to the taps and the nets from the taps to the subtaps use
a non-default rule (``clock_trunk``) of double spacing at the default width
on M4 to M7. Double width is no legal width on these layers, because the width
tables of M4 and M5 go from 24 nm to 120 nm and those of M6 and M7 from 32 nm
to 160 nm. A first route with double width left 75 such shapes (run route-6).
The router takes the trunks to M4 and M5 (run clean-5: 97 um stages on M4,
or mostly on M5). Every trunk is as long as group 3's, 290 um, with its three
buffers 97 um apart, so the groups match in wire length and resistance. They
do not match in capacitance, which depends on the neighbours of each stage,
so the balancing on the extracted wires below sets the spread of the groups'
means. A nearer group's trunk runs east along the south edge past its stripe,
north to its root's height and back west to the root.

The trunk buffers and the roots are ``BUFx12f``. The SLVT ``BUFx12f``,
``BUFx16f`` and ``BUFx24`` have the same 2.34 fF input, and into these loads
the larger ones are slower: on the clock wire model a ``BUFx16f`` root reads
4 ps later than a ``BUFx12f`` and a ``BUFx24`` root 5 ps later, and
``BUFx12f`` trunk buffers save 2 to 3 ps a stage against ``BUFx16f``. The
clock port buffer behind the port's driving cell is a ``BUFx12f`` too, 3.7 ps
less insertion than a ``BUFx16f``, where a ``BUFx24`` adds 6 ps.

The groups are balanced twice, on their mean ``clk`` arrival. The clock-tree
stage balances on the clock wire model (see Budget), and the ECO balances
again on the extracted routed layout, before any repair, because no estimate
knows each trunk's coupling to its neighbours. On clean-5's final layout the
trunk stages of equal length extracted at 7.0 to 14.6 fF, and the groups'
means on the fitted model lay 3.6 ps over to 14.2 ps under the extraction. A group whose mean lies
more than 5 ps ahead of the latest group's gets changes that fit into its gap,
so that no change makes it the latest group or moves its latest sink past the
latest sink of all. The changes are a delay buffer ahead of the root and a
swap of the root or the last trunk buffer to another of ``BUFx6f``,
``BUFx12f``, ``BUFx16f`` and ``BUFx24``, which changes the group's delay
without a change of wires. On the trial run balance-1's model one delay buffer
added 15.2 to 17.5 ps, one swap 0.6 to 8.7 ps, and two swaps together up to
13 ps. A change that moves the group earlier is never taken, so every change
shrinks the group's gap. A delay buffer goes in only where the gap holds
17.5 ps, and is not taken out again: on the extracted layout a buffer put in
and taken out left its trunk net without parasitics (20 to 32 ps less delay on
clean-5's routed layout). After the ECO puts one in, the resizer times the
trunk net that now ends on it with the clock wire model until the touch-up
extracts it. Each swap is timed before it is kept and judged by the change
that it makes to the group's arrivals. The stages write their figures to
``reports/cts_balance.rpt`` and ``reports/eco_balance.rpt``, and the
touch-up's extraction measures the ECO's result. The balancing removes no
change. Where the groups still spread over the tolerance after the delays, it
speeds up the latest group by the swap that moves it earliest without taking
it ahead of the next group's mean. A group that one stage made late therefore
stays late.

In release 1.4 both stages balanced the groups by swaps of root and trunk
buffers, and no delay buffer went in. On the final layout of run clean-7
group 2, which the ECO delayed with two swaps, is the latest group and holds
the latest sink (see Measured figures).

The taps of a stripe are placed symmetrically around the root. Each register
belongs to the subtap of its quadrant's quadrant, and the subtap stands at the
middle of those registers, which keeps the channel registers above the logic
band close to their leaves. A subtap with more than six loads is a
``BUFx24``, and one with more than twelve is split into parallel buffers. A
clock gate whose registers fall under several subtaps is copied for each
subtap that holds eight or more of them, a smaller share joins the nearest of
those copies, and each gate is split again into parts of up to 40 registers,
each placed at the middle of its registers. Free-running registers pass a
branch buffer at the level of the gates, so that gated and free registers pass
the same number of stages. Each SRAM clock pin is fed from the nearest subtap
of its group through one buffer beside the pin. A second buffer, at the level
of the register leaves, made the SRAMs the latest sinks of their groups.

After the tree is built, the stage moves port registers that are clocked more
than 40 ps from the mean of the port registers to a leaf nearer the mean, and
splits any leaf whose clock pins see more than 60 ps of slew at the slow
corner. The ECO checks the clock pins' slew again on the routed wires and
changes the tree only where a pin is over that limit.

A leaf drives its 10 to 20 register clock pins, about 11 fF with their wire,
from a ``BUFx6f``. Release 1.0 used a ``BUFx12f`` for more than six
registers. On release 1.0's global routes the smaller leaves gave the same
insertion delay and skew for 40% less leaf power (run recovery-1).

Budget
------

The budget is for the latest ``clk`` sink, with the 5% late derate of the
sign-off at the slow corner, from the input of the clock port buffer. The
driving cell that the constraints put on the clock port stands for the SoC's
clock driver, and its delay is not counted. Each line is a cell and the wire
that ends on it, as the timer reports them, on the clock wire model of the
flow (``flow/clock_rc.tcl``) at the clock-tree stage.

The model gives every clock net 19.8 ohm/um and 0.13 fF/um. The resistance
is that of the extracted trunks of run clean-5 on M4 and M5 (the kit gives
M4 20.31 and M5 19.30 ohm/um, and its extraction rules agree). The
capacitance is a fit: the double-spaced trunks extracted at 0.10 fF/um, the
roots and taps at 0.13, the branches and subtaps at 0.13 to 0.15 and the
leaves at 0.18, against the kit's 0.17 to 0.19. With 0.13 fF/um the model put
clean-5's four group means within 2 ps of the extraction on average, where
the kit's M5 figures, timed the same way on clean-5's clock-tree database,
read them 19 to 42 ps high (``make check-clock-tree-cts`` against the
extracted final layout). The leaves route on M2 and M3, at 67 ohm/um with
their vias and 0.18 fF/um, so the model times a leaf early, by about 3 ps for
a 10 um leaf and 5 ps for a 20 um one. The fit takes that up in the groups'
means, and the allowance below in a single group.

.. list-table:: Insertion budget of the latest sink, at SS with the late derate
   :header-rows: 1

   * - Segment
     - Delay
   * - clock port buffer and the wire to the multiplexers
     - 20.7 ps
   * - test clock multiplexer
     - 24.8 ps
   * - first trunk buffer, beside the multiplexer
     - 20.6 ps
   * - second and third trunk buffers, each after a 97 um stage
     - 74.2 ps
   * - root, after the last 97 um stage
     - 40.6 ps
   * - tap, after the root's branch
     - 34.5 ps
   * - subtap
     - 35.9 ps
   * - clock gate
     - 28.5 ps
   * - leaf buffer, and the wire to the register
     - 32.9 ps
   * - Total on the model
     - 313 ps
   * - allowance for the model's error on one group
     - 15 ps
   * - Total
     - 328 ps

The lines are the latest sink of the trial run balance-1 on the stage's
model (``make check-clock-tree-cts``), a register of group 1 under the
clock gate of ``front.window.frame[1].pair[1]``. A trunk stage has
97 * 19.8 = 1,921 ohm and 97 * 0.13 = 12.6 fF of wire and drives the
2.34 fF input of the next ``BUFx12f``, which gives 1,921 ohm *
(12.6 / 2 + 2.34) fF = 16.6 ps of wire, 17.4 ps with the derate, and the
buffer adds about 20 ps. The allowance is the model's largest error on one
group's mean in clean-5 (14.2 ps, group 3, faster on the extracted layout)
rounded up. Clean-5's latest sink read 10.8 ps later on the extracted layout
than on the model. The total stays 22 ps under the specification's 350 ps and
7 ps under the release goal of 335 ps. The ECO's balancing adds delay to an
early group only where its prediction keeps the group's latest sink behind the
latest sink of all, so only an error in that prediction raises the total, as
group 2's did in run clean-7.

Skew is the spread of the late-derated arrivals over all sinks of a clock,
which is what the clock check measures. It comes from the leaves' different
loads, the gate against the branch buffer, the legalized positions of the
subtaps, and the registers far from their subtap. The budget is 45 ps within
a group. Across groups the ECO's balancing leaves the groups' means within
its 5 ps tolerance where its changes fit, and the budget allows 10 ps. In the
worst case one group's late tail and another's early tail add, so the ``clk``
budget is 45 + 10 + 20 = 75 ps against the specification's 80 ps. A spread
that the changes cannot close is reported by the ECO (``eco_balance.rpt``) and
measured by ``make check-clock-tree``. A scan clock sees only its own group. Timed with the
early derate on the earliest sink, as setup and hold see it, the spread is
about 27 ps more; sign-off's setup and hold checks include that.

Measured figures
----------------

``make check-clock-tree`` measures the insertion delay and skew of ``clk``
and of each scan group at SS and FF, with the derates and without them, on the
clock-tree stage's database (``make check-clock-tree-cts``, on the clock wire
model), on the global routes (``make check-clock-tree-global``) and on the
extracted final layout, from the input of the clock port buffer. The figures
below are those of release 1.4, run clean-7. Its global routes were not
measured per group.

.. list-table:: Insertion delay and skew on the final layout, in ps
   :header-rows: 1

   * - Clock
     - latest sink at SS, with the derate (nominal)
     - skew at SS
     - latest sink at FF
     - skew at FF
   * - ``clk``
     - 336.4 (320.4)
     - 61.3
     - 239.1
     - 53.0
   * - ``scan_clk0``
     - 329.9 (314.2)
     - 50.1
     - 236.6
     - 41.7
   * - ``scan_clk1``
     - 313.3 (298.4)
     - 40.9
     - 214.1
     - 30.2
   * - ``scan_clk2``
     - 333.3 (317.5)
     - 45.8
     - 232.5
     - 31.5
   * - ``scan_clk3``
     - 308.2 (293.5)
     - 32.7
     - 215.0
     - 22.4

Every clock meets the specification's 350 ps and 80 ps, and the scan groups
meet release 1.4's insertion goal of 335 ps. ``clk`` misses the goals of
335 ps by 1.4 ps and of 60 ps of skew by 1.3 ps, both through group 2. Its
latest sink at SS is ``front.slot_b.row[5].value[83]_reg`` in group 2, and at
FF ``loader.ready_reg`` in group 0. The latest macro clock pin is
``A2.macro/clk`` at 311.5 ps with the derate, and the clock pins see at most
44.2 ps of slew at TT against the limit of 60 ps.

.. list-table:: Mean ``clk`` arrival of each group at SS with the late derate, in ps
   :header-rows: 1

   * - Group
     - clock-tree stage, model
     - final layout
     - ECO balancing's prediction
     - final stage's summary
   * - 0
     - 294.5
     - 301.3
     - 325.2
     - 325.4
   * - 1
     - 299.9
     - 297.9
     - 321.0
     - 322.0
   * - 2
     - 295.0
     - 315.8
     - 322.6
     - 340.0
   * - 3
     - 297.0
     - 296.4
     - 320.1
     - 320.5

The first two columns come from the clock check and start at the input of the
clock port buffer. The ECO's balancing (``eco_balance.rpt``) and the final
stage's summary time from the port with its driving cell, which adds about
24 ps. On the model the latest sink read 324.2 ps (``loader.ready_reg``) and
the skew 49.9 ps. The final layout reads groups 0, 1 and 3 within 7 ps of the
model (+6.8, -2.0 and -0.6 ps) and group 2 20.8 ps later.

The ECO's balancing made four swaps on the extracted routed layout:
``clock_root2`` to ``BUFx6f`` (+8.1 ps) and ``clock_trunk2_2`` to
``BUFx16f`` (+2.5 ps) in group 2, and ``clock_trunk3_2`` to ``BUFx24``
(+7.5 ps) and ``clock_root3`` to ``BUFx24`` (+4.6 ps) in group 3. It
predicted the means within 5.1 ps. Groups 0, 1 and 3 ended within 1 ps of the
prediction, but group 2 ended 17.4 ps above it, so the means lie 19.5 ps
apart against the budget's 10 ps. Most of the difference lies in the root net
of group 2. With ``BUFx6f`` driving it after the ECO's routing, its wire to
the four taps takes 18.1 ps at SS against 7.4 ps before, and the slew at the
taps is 76 ps against 37 ps, which slows the taps by another 4 ps. A root or
trunk driver must therefore keep its load slew near that of the other stages
(about 40 ps), and a swap is only as good as the wires that it is timed on.

In earlier runs every group read 31 to 60 ps later on the global routes than
on the extraction, in another order (run clean-5: group 3 among the latest
there, the earliest on the extraction), so no step balances on them.

Repair margins
==============

Each stage of the flow repairs timing with a margin over zero, because the
next stage sees other parasitics. Release 1.4's goals are 15 ps of setup at
SS and 8 ps of hold at FF in every mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Setup margin
     - Hold margin
     - Parasitics
   * - global route
     - func
     - 15 ps
     - 10 ps
     - global routes, changed nets from placement
   * - route, before detailed routing
     - capture
     - none, tight mission paths kept
     - 10 ps in the repair, 0 ps at the stage's end
     - global routes, changed nets from placement
   * - ECO
     - func, then capture
     - 15 ps
     - 10 ps
     - extracted routed layout, changed nets from placement
   * - touch-up, each round
     - func and capture
     - none, tight mission paths kept in capture
     - to 11 ps where under 9 ps (func), to 12 ps where under 10 ps (capture)
     - extracted layout of the last round

The repairs on the global routes run without incremental global routing. A
full global route is made and timed before each repair, and the repair
estimates the nets that it changes from their placement. In the trials of
release 1.4 the incremental updates drove an edge's usage below zero
(GRT-0228 and GRT-0229) in the setup repair after power recovery, and the
session could not go on.

Capture mode's scan clocks run at 4 ns, so a hold repair in capture mode alone
sees some 3 ns of setup slack on every register path. In release 1.3 it put
two hold buffers in the route stage and one in the touch-up, 87 ps in all, on
the D net of ``loader.ready_reg``, the end of the worst mission setup path
(+21.8 ps on the global routes before them, +14.1 ps at sign-off). The stage
before each capture-mode repair therefore lists the nets of every mission
setup path under 60 ps at SS, the most that two hold buffers take, and the
capture-mode repair may not buffer them. A hold fix then goes to the branch
that only the hold path uses. In run clean-7 ``loader.ready_reg/D`` is no
longer the worst setup endpoint and had +57.3 ps on the final global routes.

The route stage repairs capture-mode hold to 10 ps on the global routes, and
then puts a ``BUFx2`` in front of each D pin that the repair left under
10 ps where mission setup has 45 ps for it. Its margin at the end of the
stage is 0 ps, not 10 ps, for this reason. The repair judges the new buffers
at their unlegalized places, and legalization and the last global route then
lengthen or shorten wires throughout the repaired paths. In run clean-7 the
stage found 2,568 capture-mode endpoints under 10 ps before its repair, all
between groups and none within a group, and the repair put in 425 hold
buffers in 250 s. Capture-mode hold at FF read -9.1 ps after detailed routing,
under the stage's margin. Capture-mode hold is judged again on the extracted
layout, where the ECO repairs it to 10 ps.

The touch-up runs in rounds. Each round extracts the layout that the last one
routed, times it in both modes and repairs hold where it is under the
threshold, then routes the nets that it changed in a folder of its own. A
round that changes nothing ends the loop, and a third round only times, so
the touch-up's last figures are always those of an extracted, routed layout.
The figures that a round reads right after its repair rest on placement
estimates of the nets that it changed and can lie well above the routed
result. In run clean-7 the touch-up took three rounds and put in 400 hold
buffers in mission mode and 1,353 and 44 in capture mode. Its last figures,
setup +20.7 ps at SS and hold +11.0 ps in mission mode and +9.8 ps in capture
mode at FF, agree with sign-off within 1 ps.

Figures from the runs
=====================

The last column names the run behind each figure. A stage is the make target
of the same name, and its figures come from the stage summary.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - Figure
     - Planned
     - Measured
     - Run
   * - cells after synthesis
     - 49,500
     - 90,759
     - synth-1 (commit c488973)
   * - cells after synthesis, pipelined RTL
     - 49,500
     - 96,013, 16,903 flops, 77 clock gates, 72 TAP flops
     - synthesis after the timing pipelining
   * - area after synthesis, pipelined RTL
     - 7,000 um2 of cells
     - 26,124 um2, including 12,534 um2 of macros at their Liberty area
     - synthesis after the timing pipelining
   * - cells after synthesis, release 1.4
     - 49,500
     - 97,915 as sign-off counts them (97,926 by the count of Yosys)
     - run clean-7, its sign-off run
   * - cells after synthesis at ``LANES`` = 12
     -
     - 92,455
     - synthesis at 12 lanes
   * - core outline
     - 221 by 170 um
     - 256.5 by 196.32 um, 52.83% at the start
     - stage ``floorplan``
   * - instances and utilization after placement
     - 59,500, 54.5%
     - 125,307, 60.4%
     - run place-2
   * - slow-corner setup after placement
     - 0 ps or more
     - WNS -11.9 ps, TNS -256.6 ps
     - run place-2
   * - global-route overflow after placement
     - none
     - none
     - run place-2
   * - instances after the clock tree
     -
     - 109,744 (release 1.2: 106,055)
     - stage ``cts`` of run clean-5 (release 1.2: clean-3)
   * - cells on the final layout, without fill
     - 150,000 at most
     - 120,188 with the 2,292 spare cells (117,896 without them) and 156,038 fill cells, cell area 16,663 um2, utilization 58.5%, or 16,438 um2 in sign-off, which leaves out the taps and end cells
     - run clean-7, stage ``final`` and its sign-off run
   * - insertion delay and skew, ``clk``, slow corner
     - 328 ps, 75 ps (limits 350 ps, 80 ps; release 1.4 goals 335 ps, 60 ps)
     - 336.4 ps, 61.3 ps with the 5% derate, on the final layout, 1.4 ps and 1.3 ps over the goals (Clocking, Measured figures)
     - run clean-7, ``make check-clock-tree``
   * - worst setup and hold slack per mode and corner on the final layout
     - 0 ps or more (release 1.4 goals 15 ps of setup, 8 ps of hold)
     - setup +20.702 ps (func and mbist, SS) and +518.0 ps (shift and capture, SS), hold +9.845 ps (capture, FF), +11.965 ps (func and mbist, FF), +12.003 ps (shift, FF) and +32.3 ps (every mode, SS)
     - run clean-7, its sign-off run
   * - SLVT share of instances
     - at most 28%
     - 1.76% of 112,468 instances, the clock path
     - run clean-7, ``make check-slvt`` on the final netlist
   * - static IR drop, workload and shift
     - at most 2.4% and 3% (release 1.4 goal 2.30% in the functional case)
     - 1.94% on VDD (12.2 mV at ``L1.macro``) and 1.65% on VSS at 72.88 mW on the workload's steady state (goal 73.0 mW), or 1.82% and 1.47% on the project's own functional maps, and 0.83% on VDD and 0.73% on VSS in shift
     - run clean-7, its sign-off run, ``make check-ir-func`` and ``make check-ir-shift``
   * - cycles a target on the sustained workload
     - 38.35
     - 38.087
     - function sign-off run of ``make ci-function``
   * - worst latency, last distance to last beat
     - 41 cycles
     - 45 cycles (bound 48)
     - back-end unit simulation of the final RTL


Changes from the reviewed plan
==============================

Five points differ from the plan as first reviewed. The cases behind them are
listed in the Solingen-NLM design review.

Resets
   The reviewed plan asserted ``rst_n`` asynchronously and gated
   ``s_axis_tready`` and ``m_axis_tvalid`` with the synchronizer output. The
   pins then fell at any phase of the cycle, inside the setup window of the
   source or sink, and that path could not be timed against the port budget.
   Both edges are now synchronized, and the pin registers are cleared
   synchronously one cycle ahead of the logic (case S1).

MBIST flags
   The reviewed plan kept fail flags. A core reset between done and the TAP's
   copy cleared them, and the run read as a pass. Pass flags are set only by
   a complete run without error, so a cleared flag reads as a failure (case
   S2).

Arm rule
   The reviewed plan armed on any low request seen after a core reset. Right
   after the reset the synchronizer can still show a low that the TAP no
   longer holds, so a request held high would start MBIST in mid-traffic. The
   core now ignores the synchronizer for 3 cycles after a core reset (case
   S5).

MBIST result crossing
   The reviewed plan loaded the TAP's copies on the synchronized rise of a
   done flag. A rise needs the TAP to see done low between two runs, which
   it cannot while ``tap_tck`` is stopped. The TAP loads its copies when a
   2-bit Gray count of finished runs changes (section Clocks, resets and
   modes).

Latency worst case
   The reviewed plan budgeted all eight matches on rows 6 to 9. That case
   cannot occur, because the self match, or the frame-0 candidates with lower
   numbers that displace it, lie at dy of 0 or less. Seven matches there are
   the measured worst case (45 cycles in all), and the directed latency case
   uses seven matches at dy = 2.
