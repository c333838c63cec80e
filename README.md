# Solingen-NLM

Solingen-NLM is the non-local-means denoise engine of one image pipe of a camera SoC. It takes
search tiles of 10-bit luma from the current and the two previous frames on a 128-bit AXI4-Stream,
matches every 8x8 target patch against 5x5 candidate offsets in each frame with sixteen SAD lanes,
keeps the eight best matches, weights them by a normalized exponential of their distance and
returns the weighted 4x4 centre block on a second AXI4-Stream. The block is flat, in ASAP7 at
850 MHz, with eleven SRAM macros, MBIST on every macro and an IEEE 1149.1 TAP.

![Placed layout](runs/images/layout_small.png)

The design is **not signed off**. The table gives the state of each target and the run that
measured it. Run records are in `runs/`, and `runs/README.rst` holds the table of all runs.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | +4.1 ps at SS on the final layout, extracted (m_axis_tready to out.pin_data[38]) | route-4 (02537e4), signoff-4 |
| Hold at SS and FF | slack >= 0 | +8.1 ps (func, FF); worst of every mode +5.2 ps (capture, FF) | signoff-4 |
| Shift and capture timing | slack >= 0 | shift and capture setup +934 ps, shift hold +8.1 ps, capture hold +5.2 ps (R8) | signoff-4 |
| Sustained throughput | <= 38.5 cycles a target | 38.087 | bench run `workload` (CI) |
| Latency, last distance to last beat | <= 48 cycles | 45 worst case, assertion in every bench run | bench, unit simulation |
| Cells | about 50,000 planned, 150,000 ceiling | 96,117 synthesized; 149,369 placed without fill | route-4 |
| Starting utilization, outline | 53%, 1.3:1 | 52.83%, core 256.5 x 196.32 um | route-4, `make check-start-chains` |
| Clock insertion delay, clk and each group | <= 350 ps | clk 372.4 ps at SS (misses), 210.2 ps at FF; scan groups 267.8 to 328.5 ps at SS | route-4, `make check-clock-tree` |
| Clock skew, clk and each group | <= 80 ps | clk 114.0 ps at SS (misses), 63.8 ps at FF; scan groups 12.4 to 35.1 ps at SS | route-4, `make check-clock-tree` |
| SLVT share | <= 28% of instances | 0% | route-4, `make check-slvt` |
| Scan chains | 16, four per group, balanced | 16 chains of 1,055 and 1,056 flops | route-4 (doc/scan_chains.txt), `make check-start-chains` |
| Global-route overflow, DRC, LVS | none | no overflow; sign-off drc passes; lvs and routing fail on 10 open nets left by the ECO route | route-4, signoff-4 |
| Static IR drop, functional | <= 2.4% at the workload's power | 2.35% VDD (at macro L1), 2.06% VSS at 71.87 mW; own map 2.22% and 1.91% | signoff-4, `make check-ir-func` |
| Static IR drop, shift | <= 3% | 1.02% VDD, 0.90% VSS with the shift simulation's activity | route-4, `make check-ir-shift` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass (slack, electrical and rtl now pass); lvs, routing, parasitics fail on 10 open nets, clocks on clock-pin slew at TT; misses in signoff/pending | signoff-4 |

## What you need

The flow uses the tools installed on the design machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3, GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The sign-off command `signoff` is
a tool that the project needs: it judges the design, and only its `SIGNOFF PASS` counts as signed
off. The project's own scripts cover what the command does not measure.

Make `build/` a link to a folder of your own outside the checkout before the first run, for
example `ln -s /var/cache/nlm-build build`.

## Test command

`make ci` is the test command. CI runs it through `.ci/run`. It checks the model and the
generated cases, runs `signoff run signoff/nlm.toml --only lock,design,bench,coverage,mutants`,
and takes the flow through a legalized global placement and the DFT stage, with the
constraint, macro, supply and floorplan checks and `signoff run --early` on that database. It takes
about 20 minutes on 15 cores.

## Flow

| Target | Stage | Script |
|---|---|---|
| `make synth` | Yosys synthesis to ASAP7 LVT and RVT | flow/synth.tcl |
| `make floorplan` | outline, macro row, pins, taps | flow/floorplan.tcl |
| `make pdn` | M1 to M9 power grid | flow/pdn.tcl |
| `make scan` | scan flop swap | flow/scan.tcl |
| `make place` | timing-driven placement and repair | flow/place.tcl |
| `make dft` | scan groups, test clock muxes, chains | flow/dft.tcl |
| `make cts` | clock trees and repair | flow/cts.tcl |
| `make global-route` | global routing and repair on the global routes in mission mode | flow/route_global.tcl |
| `make route` | hold repair in capture mode on the global routes, detailed routing | flow/route.tcl |
| `make eco` | extraction; mission mode: port registers moved to clock leaves nearer the mean, hold repair, slew drivers sized up, setup repair by sizing; capture mode: hold repair; mission mode again: setup repair by sizing; then routing of the changed nets alone, repeated with the net of any pin that has no access point | flow/extract.tcl, flow/port_clock.tcl, flow/eco.tcl, flow/eco_capture.tcl, flow/eco_setup.tcl, flow/eco_route.tcl, flow/eco_route.sh |
| `make final` | fill, final database, netlist, SPEF, GDS | flow/finish.tcl, flow/stream.py |
| `make handoff` | LEF, Liberty per corner and the views in build/flow/handoff | flow/views.tcl |
| `make signoff` | the whole flow, the sign-off command, the own scripts and the views | |

Each stage saves a database under `build/flow/` and reruns only when the content of its inputs
changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, formats, registers, resets
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review table
- `doc/scan_chains.txt`: the scan-chain description (generated)

## Status

Closed: the specification, the reference model, the full RTL at 16 lanes, the testbench with
twelve runs and its mutants and coverage, the constraints of the four modes, and placement within
5% of the period at the slow corner.

Open: the fourth full pass (runs/route-4.rst) reaches GDS, and the full `signoff run` of it
(signoff-4) passes 21 checks. Setup, hold in every mode and corner, slews, the rtl check (every
flop now carries its RTL name) and port skew pass, which they did not on route-3. It is not
signed off: the ECO route left 10 untouched nets open although the router reported no
violation (lvs, routing and parasitics fail on them), and 37 clock pins exceed the 60 ps clock
slew limit at TT (106.8 ps, on a level-2 tree net that drives registers directly). The own
scripts: the clk tree misses its limits at SS (insertion 372.4 ps against 350, skew 114.0 ps
against 80) and passes at FF and in every scan group; the reset simulation of the final netlist
leaves scan_out unknown after reset (the chains' last flops have no reset), and the RTL's
passes; SLVT share, starting utilization, chain balance, shift exceptions, the scan shift
simulation and shift IR pass. `signoff/pending` lists every open item with its figure.

`make check-shift-exceptions` proves the shift-mode exceptions by constant propagation. It stands
beside the own scripts that `make signoff` runs.

RTL freeze: the RTL of commit f3ddcfb (with the later model-only change to the macro fault
hook) is frozen. Its synthesis gives 96,117 cells and 26,095 um2 including 12,816 um2 of macros (run route-4),
and the outline that follows at 53% starting utilization and 1.3:1 is a core of 256.5 x 196.32 um
(die 260.8 x 200.6 um). Later RTL changes need a reason from a report, a review or a failing test.
