MBIST simulation on the final netlist (mbist-1)
===============================================

``make mbist-sim`` runs MBIST through the TAP on the final routed,
scan-inserted netlist of run route-5 (``build/flow/final/nlm.v``, MD5
``bc47103ec99ee74f97b8762dd598fa4f``), in Icarus Verilog 13.0 with the kit's
ASAP7 cell models and the project's models of the two macros
(``sim/fakeram_256x128.v``, ``sim/fakeram7_64x28.v``). The bench
(``tests/mbist/mbist_tb.v``) holds ``scan_mode`` and ``scan_en`` low, keeps
``clk`` running at 1.176 ns and ``tap_tck`` at 40 ns from an unrelated phase,
and follows the interface specification, sections TAP and MBIST sequence: it
writes 0 and then 1 into MBIST_CTRL and polls MBIST_STATUS until done. Faults
are planted with the macro models' own fault hook (package ``nlm_sram_fault``),
which holds one read data bit of one macro at a fixed value for every word, so
no file under ``sim/`` was changed.

The run is zero-delay. Icarus leaves the kit models' specify blocks out, and
the only delays are the 20 ps that the generated LVT flop models add at their
outputs (``tests/scan/prepare.py``). The SDF trial below explains why no
timed run was made.

Commands, with their output in ``build/dev-mbist/``, on 2 threads:

.. code-block:: text

   make mbist-sim MBIST_SIM=build/dev-mbist/sim          637 s, two halves side by side
   make mbist-sim-bad MBIST_SIM=build/dev-mbist/sim      180 s

A first run in one process, with an earlier version of the bench (five reset
points, 21 cases, all passing), took 1,131 s, so the cases now run in two
halves.

Results
-------

Every case passes. The two halves each start from power-on and read IDCODE
and run a clean pass first, so those cases appear twice in the log.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Result
   * - IDCODE
     - reads ``32'h14E4C001`` after ``tap_trst_n``
     - PASS
   * - status after reset
     - ``13'h0000``
     - PASS
   * - clean run
     - ``13'h0FFF`` (done, eleven pass flags), ``s_axis_tready`` low for at
       least 2,560 cycles
     - PASS, 2,570 cycles
   * - stuck read bit in A0, B0, A1, B1, A2, B2, C0, C1, C2, L0, L1 in turn
     - done, and exactly that macro's pass flag clear
     - PASS, 11 of 11
   * - core reset (``rst_n`` low for 4 cycles) 40 cycles before, and 3, 40
       and 120 cycles after the end of a run with L1 faulty
     - never done with L1's pass flag set, the status settled 300 cycles
       later, no MBIST start from the reset
     - PASS, 4 of 4
   * - reach of the reset cases
     - at least one read shows done and one does not
     - PASS, 2 and 2
   * - full run after the resets, L1 still faulty
     - ``13'h07FF``
     - PASS

Lines from ``build/dev-mbist/mbist-sim.out``:

.. code-block:: text

   [part 1] PASS idcode: read 14e4c001, expected 14e4c001
   [part 1] PASS clean run: status 0fff (done 1, error 0, every pass flag set) after 2570 cycles, expected 0fff
   [part 1] PASS fault in A0 (read bit 5 of A0 stuck at 0): status 0ffd (done 1, error 0, failing A0), expected 0ffd
   [part 1] PASS fault in C1 (read bit 8 of C1 stuck at 1): status 0eff (done 1, error 0, failing C1), expected 0eff
   [part 2] PASS fault in L0 (read bit 2 of L0 stuck at 1): status 0bff (done 1, error 0, failing L0), expected 0bff
   [part 2] PASS fault in L1 (read bit 11 of L1 stuck at 0): status 07ff (done 1, error 0, failing L1), expected 07ff
   [part 2] PASS core reset -40 cycles from the end of a run with L1 faulty: 0000 (done 0, error 0, no pass flag set) after it, 0000 (...) 300 cycles later
   [part 2] PASS core reset 3 cycles from the end of a run with L1 faulty: 0000 (done 0, error 0, no pass flag set) after it, 0000 (...) 300 cycles later
   [part 2] PASS core reset 40 cycles from the end of a run with L1 faulty: 0001 (done 1, error 0, no pass flag set) after it, 0001 (...) 300 cycles later
   [part 2] PASS core reset 120 cycles from the end of a run with L1 faulty: 07ff (done 1, error 0, failing L1) after it, 07ff (...) 300 cycles later
   [part 2] PASS run after the core resets with read bit 11 of L1 stuck at 0: status 07ff (done 1, error 0, failing L1), expected 07ff
   [part 2] mbist bench: PASS (12 cases)
   [part 1] mbist bench: PASS (11 cases)
   mbist simulation: PASS

The reset 40 cycles after the end reads ``13'h0001``: done reached the TAP,
but the reset had cleared the core's pass flags before the TAP took its
copies, so every macro reads as failing. A reset can turn a pass into a
failure but never a failure into a pass, which is what the bench accepts. At
120 cycles the TAP already held the run's result, and the reset left it.

Failing input
-------------

``make mbist-sim-bad`` feeds the 128 word registers of the C1 collar
(``mbist.bank[7].collar.word[*]_reg``) from C0's read data instead of C1's,
and runs only the C1 fault. The clean run still passes, since C0 reads the
same March C- data at the same time, and the fault in C1 goes unseen:

.. code-block:: text

   [part 1] PASS clean run: status 0fff (done 1, error 0, every pass flag set) after 2570 cycles, expected 0fff
   [part 1] FAIL fault in C1 (read bit 8 of C1 stuck at 1): status 0fff (done 1, error 0, every pass flag set), expected 0eff
   mbist simulation: FAIL
   the MBIST simulation failed on the miswired collar of C1, as it must

SDF trial
---------

An SDF of the final layout was written at the slow corner by OpenROAD in a
session of its own (SS Liberty alone, ``read_db`` of the final database,
``read_spef`` of ``nlm_slow.spef``, ``constraints/mbist.sdc`` with propagated
clocks, ``write_sdf``): 125 MB, 312,286 wire delays and 343,423 conditional
cell paths besides the plain ones. On a small netlist of kit cells (BUFx2,
SDFHx1, XNOR2x2, AO21x1, INVx1) and a macro wrapper, Icarus with
``-gspecify -ginterconnect`` applied the annotated delays as written (13.3 ps
on the buffer, 47.7 ps from CLK to QN, 100 ps of wire to a clock pin, 218 ps
of macro read plus 50 ps of wire). It needed these changes to the inputs:

- Icarus splits SDF instance paths at every dot, escaped or not, so the
  netlist's 18,502 escaped instance names (``mbist.bank[7].collar.fail_reg``)
  had to be renamed to plain identifiers in both files.
- It ignores the SDF TIMESCALE and reads every number in the cell's own time
  unit, and the kit models' ``timescale 1ns/10ps`` would round each delay
  to 10 ps. The values were written in ns and the models given 1 ps
  precision.
- It stops at the first COND entry with a syntax error, so each conditional
  path had to be merged into one plain path per pin pair.
- It puts a wire delay into one bit of a vector port on the whole driving
  net, so the 1,292 wires into the macros' address and data pins had to be
  left out, and with them the 150 wires to the output ports.
- It runs no timing checks (TIMINGCHECK is skipped with a warning), so a
  setup or hold violation would show only as wrong data, and it has no
  support for the edge-sensitive ``ifnone`` paths of DFFASRHQNx1 (the TAP
  flops' asynchronous set and reset).

On the full netlist the annotation did not finish. Icarus finds every SDF
instance by a linear search of the flat top scope, which holds 141,877 cells
and macros (61% of the time in ``vpi_get``, measured with ``perf``). After 9
minutes it had applied about 36,400 of the 312,286 wire delays, about 70 a
second, which puts the annotation alone at 1.5 to 2 hours per corner before
the first clock edge, against a zero-delay run of about 10 minutes. The
timed run was therefore not made at SS or FF. The trial's scripts stay in
``build/dev-mbist/sdf/`` and are not part of the repository.

Not run or not checked
----------------------

- No SDF-annotated run at SS or FF (above). Setup and hold of the MBIST mode
  at both corners are judged by the sign-off command's static timing only.
- The fault model is one stuck read bit of a macro, at every address. No
  write, address-decoder, coupling or multiple-macro faults were planted.
- The core-reset cases use one faulty macro (L1) and four reset points. A TAP
  reset during or after a run is not part of this bench.
- Each run is a fixed sequence: the stuck bits and reset phases do not vary
  with a seed.
