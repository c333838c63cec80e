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
| Core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | -11.9 ps at placement (ideal clocks); -5.3 ps after routing, extracted | place-2 (f3ddcfb), signoff-1 |
| Hold at SS and FF | slack >= 0 | -24.6 ps (SS), -38.5 ps (FF) after routing | signoff-1 |
| Shift mode setup | slack >= 0 | -258 ps between scan groups (review finding R8 open) | signoff-1 |
| Sustained throughput | <= 38.5 cycles a target | 38.087 | bench run `workload` (CI) |
| Latency, last distance to last beat | <= 48 cycles | 45 worst case, assertion in every bench run | bench, unit simulation |
| Cells | about 50,000 planned, 150,000 ceiling | 96,013 synthesized | synth-1, place-2 |
| Starting utilization, outline | 53%, 1.3:1 | 52.8%, core 256.5 x 196.32 um | place-2 |
| Clock insertion delay, clk | <= 350 ps | 456 ps at SS on the routed layout (shift groups 413 to 447 ps) | route-1 |
| Clock skew, clk and each group | <= 80 ps | 84 ps for clk, 51 to 65 ps per group | route-1 |
| SLVT share | <= 28% of instances | 0% | place-2 |
| Scan chains | 16, four per group, balanced | 16 chains of 1,056 flops | dft (doc/scan_chains.txt) |
| Global-route overflow, DRC, LVS | none | none, DRC and LVS clean | route-1, signoff-1 |
| Static IR drop, functional | <= 2.4% at the workload's power | not measured yet | |
| Static IR drop, shift | <= 3% | 1.1% with a stand-in activity on the placed design | own script, estimate |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 17 checks pass; misses in signoff/pending | signoff-1 |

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

Open: the third full pass (runs/route-3.rst) reaches GDS, and the full `signoff run` of it
(signoff-3) passes 23 checks, among them drc, lvs, routing, equiv, crossings, gatesim, mutants,
coverage, power (71.8 mW) and sdc. It is not signed off. Setup misses by 17.7 ps on one endpoint
at SS after the ECO routed the whole design again, capture hold misses by 13.6 ps at FF, 6 pins
exceed the 320 ps slew limit, one port register's clock arrives 65.9 ps from the mean against
58.8, and the rtl check fails because synthesis names the registers of unpacked arrays with a
flattened bit index. The ir check now passes (2.35% VDD, 2.07% VSS) and its pending row is
removed. The clk tree meets the 350 ps insertion limit and misses the 80 ps skew limit
(114.0 ps at SS). Shift IR with the shift simulation's activity on every cell pin is 1.01%
(limit 3%). `signoff/pending` lists every open item with its figure.

`make check-shift-exceptions` proves the shift-mode exceptions by constant propagation. It stands
beside the own scripts that `make signoff` runs.

RTL freeze: the RTL of commit f3ddcfb (with the later model-only change to the macro fault
hook) is frozen. Its synthesis gives 96,167 cells and 26,115 um2 including 12,816 um2 of macros (run route-3),
and the outline that follows at 53% starting utilization and 1.3:1 is a core of 256.5 x 196.32 um
(die 260.8 x 200.6 um). Later RTL changes need a reason from a report, a review or a failing test.
