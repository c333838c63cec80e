First sign-off run
==================

``signoff run signoff/nlm.toml`` on the layout of run route-1 (all four modes,
SS, TT and FF). Verdict: SIGNOFF FAIL, 17 checks passed.

.. code-block:: text

   PASS  lock, size, design, placement, grid, coverage, lvs, bench, corners, macros,
         routing, exceptions, constrained, sdc, drc, mutants, goals
   FAIL  gatesim, parasitics, slack, clocks, electrical
   ERROR equiv, rtl, structure, crossings, power, ir (final netlist unreadable), record
   figures: bench_target_cycles=38.087 synth_cells=95705 die_area_um2=52331
            core_area_um2=50356 cell_area_um2=18846 wire_length_um=9.431e+05
            setup_slack_ns=-0.25764 hold_slack_ns=-0.065661

DRC, LVS and the router's own checks are clean. Each miss is in
``signoff/pending`` with its figure.

Causes and fixes
----------------

- The clock stage named each SRAM clock buffer after its net (``clock_A0``). A
  Verilog netlist cannot hold both, so Yosys refused the final netlist and
  equiv, rtl, structure, crossings, power, ir and the final gate-level runs
  could not run, and the eleven nets lost their parasitics. flow/cts.tcl now
  names the buffer ``clock_A0_buffer``.
- The MBIST run missed its planted fault on the synthesized netlist, whose
  macro instances read ``u_A0.macro`` there. The macro models now accept that
  prefix.
- Hold: -24.6 ps (SS) and -38.5 ps (FF), because the repair after global
  routing was dropped (GRT-0228). The ECO stage (flow/eco.tcl) repairs hold and
  setup on the routed database and routes again; it has not finished a run yet.
- Shift setup: -258 ps on lane row sums whose flops lie in neighbouring scan
  groups. With ``scan_en`` held at 1, the SDFH D-pin checks stay in OpenSTA's
  view, so review finding R8 is open. ``s_axis_tready`` misses shift output
  timing by 255 ps because its register sits in group 2 while the port is
  timed against ``scan_clk0``.
- Electrical: a TIELO cell drives 48 buffers with 0.99 ns slew. This run's
  synthesis predates tying constants per load.
- Clocks: 18 lane flops see 141.6 ps clock slew at TT against 60 ps.
