# Solingen-NLM

Solingen-NLM is the non-local-means denoise engine of one image pipe of a camera SoC. It takes
search tiles of 10-bit luma from the current and the two previous frames on a 128-bit AXI4-Stream,
matches every 8x8 target patch against 5x5 candidate offsets in each frame with sixteen SAD lanes,
keeps the eight best matches, weights them by a normalized exponential of their distance and
returns the weighted 4x4 centre block on a second AXI4-Stream. The block is flat, in ASAP7 at
850 MHz, with eleven SRAM macros, MBIST on every macro and an IEEE 1149.1 TAP.

![Final routed layout](runs/images/layout_small.png)

Release 1.5 mends the MBIST result crossing and changes nothing else (section Release 1.5). Its
layout is a functional ECO on release 1.4's routed layout, run eco-result-1
(runs/eco-result-1.rst): `make signoff ECO_BASE=...` with release 1.4's touch-up database as
`ECO_BASE`, in a copy of release 1.4's build folder. Its sign-off gave **SIGNOFF PASS** with 28 checks, and
every own script passed, the scan-exit simulation of the final netlist after a mend of its bench
(runs/eco-result-1.rst). `signoff run signoff/nlm.toml --release` on that build, at commit
caa9418, gave **SIGNOFF PASS** with 29 checks and none open (runs/release-1.5.rst, with the GDS's
SHA-256). The table gives each
target, its figure from eco-result-1 and the script that measured it. Like release 1.4, release
1.5 misses two of release 1.4's own goals, `clk` insertion (335.8 ps against 335 ps) and `clk`
skew (60.5 ps against 60 ps), both through scan group 2 (section Status, Open); the
specification's limits of 350 ps and 80 ps are met. Run records are in `runs/`, and
`runs/README.rst` holds the table of all runs.

| Release | Commit | Command | Run | Sign-off |
|---|---|---|---|---|
| 1.0 | 3c63793 | `make signoff` | clean-1 | SIGNOFF PASS (signoff-7); `--release`: 29 checks, none open |
| 1.1 | 87b497a | `make signoff` on clean-3's stages (commit f68bdf3) | clean-3b | SIGNOFF PASS (signoff-10); `--release` at 814648b: 29 checks, none open |
| 1.2 | 57dca2c | `make x-bounding` on a copy of clean-3b's stages, then `signoff run signoff/nlm_x_bounding.toml --record` | x-bounding-2 | SIGNOFF PASS, 29 checks; `--release` at efad63c: 30 checks, none open |
| 1.3 | ea2909c | `make signoff THREADS=14` from a clean checkout | clean-5 | SIGNOFF PASS, 28 checks; `--release` at db094a5: 29 checks, none open |
| 1.4 | 0501245 | `make signoff THREADS=14` from a clean clone, resumed at the clock-tree stage from commit 1dd57b1's stages and at the touch-up | clean-7 | SIGNOFF PASS, 27 checks (lock not applicable in that clone); `--release` at be4e343: 29 checks, none open |
| 1.5 | 63e0fed (ECO), 15bdac1 (final stage) | `make eco-result` and `make signoff` with `ECO_BASE` naming release 1.4's touch-up database (clean-7's), in a copy of clean-7's build folder | eco-result-1 | SIGNOFF PASS, 28 checks; `--release` at caa9418: 29 checks, none open |

Each release builds from its own commit. Release 1.5 needs release 1.4's build first: `make
touchup` (or `make signoff`) at commit 0501245 in a build folder of its own, then, in a copy of
that folder at release 1.5's commit, `make signoff ECO_BASE=<release 1.4 folder>/flow/touchup/nlm.odb`,
which synthesizes the new RTL, applies the ECO and runs the final stage. Without `ECO_BASE`,
`make signoff` builds release 1.5's RTL from scratch, a layout that has not been signed off.
Release 1.2's X-bounding ECO (`eco/x_bounding/`, `signoff/nlm_x_bounding.toml`) stays in the
tree outside the build and CI; it runs at commit 57dca2c with `make x-bounding`, since release
1.3 and later have the hold in their RTL.

| Target (the specification's) | Limit | Measured in eco-result-1 | Measured by |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.176 ns, slack >= 0 | +20.8 ps on the final layout, extracted | eco-result-1 sign-off |
| Hold at SS and FF | slack >= 0 | +11.7 ps at FF in func, shift and mbist, +10.5 ps in capture; +32.3 ps at SS | eco-result-1 sign-off |
| Shift and capture timing | slack >= 0 | shift and capture setup +518.0 ps at SS, hold +11.7 ps (shift) and +10.5 ps (capture) at FF | eco-result-1 sign-off |
| Sustained throughput | <= 38.5 cycles a target | 38.087 | bench run `workload`, eco-result-1 sign-off |
| Latency, last distance to last beat | <= 48 cycles | 45 worst case, assertion in every bench run | bench, unit simulation |
| Cells | about 96,000 synthesized (planned size), 150,000 ceiling | 97,750 synthesized (sign-off's count); 120,187 placed without fill, 2,292 of them spare cells | eco-result-1 |
| Starting utilization, outline | 53%, 1.3:1, die 260.82 x 200.64 um | 53.16%, core 256.5 x 196.32 um, die 52,330.9 um2 | `make check-start-chains`, eco-result-1 |
| Clock insertion delay at SS, derated, clk and each group | <= 350 ps | clk 335.8 ps (nominal 319.8); scan groups 308.3 to 332.7 ps; at FF clk 238.5 ps | `make check-clock-tree` |
| Clock skew at SS, derated, clk and each group | <= 80 ps | clk 60.5 ps; scan groups 32.7 to 50.1 ps; at FF clk 52.4 ps | `make check-clock-tree` |
| Clock-pin slew | <= 60 ps at TT | 44.2 ps | eco-result-1 sign-off |
| SLVT share | <= 28% of instances | 1.76% (the clock path) | `make check-slvt` |
| Scan chains | 16, four per group, balanced | 16 chains of 1,055 and 1,056 flops, four per group; shift simulation 51,484 bits, none unknown after its capture | `make check-start-chains`, `make scan-sim`; in CI, `make check-chains` on the DFT result |
| Unknown values in scan capture | none after any load, tester drive as the integration notes say | 0 flops unknown after loads of zeros, ones and random bits; 444, 1,900 and 1,236 with the hold opened (bad case) | `make scan-x` |
| Global-route overflow, DRC, LVS | none | sign-off drc and lvs pass, 0 router violations (release 1.4's global routes had no overflow) | eco-result-1 |
| Static IR drop, functional | <= 3% at 1.25 times the peak functional power, the sustained workload's steady state with every lane busy, judged as <= 2.4% at that power (0.03 / 1.25 = 2.4%) | 1.94% VDD, 1.65% VSS at 72.89 mW on the steady state (3,119.3 to 9,300.4 ns of the workload run); own maps on the same window: VDD 1.82%, VSS 1.47% | eco-result-1 sign-off, `make check-ir-func` |
| Static IR drop, shift | <= 3% | 0.83% VDD, 0.73% VSS with the shift simulation's activity | `make check-ir-shift` |
| Reset | no control output unknown after reset | none unknown, RTL and final netlist | `make check-reset-rtl check-reset-netlist` |
| MBIST on the final netlist | every macro passes clean, each planted fault fails its macro | pass, zero-delay (23 cases) | `make mbist-sim` |
| Spare cells | 12 types, each within 24 um of every cell | 191 clusters, 2,292 cells, worst distance 16.12 to 16.42 um by type on the final layout | `make check-spares` |
| Views | LEF and Liberty match the block | 311 signal pins on their edges and layers; stream arcs within 0.51 ps at SS and FF | `make check-views` |
| Sign-off | SIGNOFF PASS from a clean `make signoff` | SIGNOFF PASS, 28 checks with the lock; `--release` at caa9418: 29 checks, none open | eco-result-1 sign-off, runs/release-1.5.rst |

## Release 1.5

Release 1.5 mends the MBIST result crossing and changes nothing else. Its layout is a functional
ECO on release 1.4's routed layout, run eco-result-1 (runs/eco-result-1.rst).

RTL change (commit 407a7f3):

- `nlm_mbist` keeps a 2-bit Gray count of finished runs in place of the done level. The count
  steps at the end of each run, at the edge that sets the pass flags, and a core reset keeps it.
  A two-flop synchronizer of `tap_trst_n` on `clk` (`mbist.tap_reset_sync`) clears it while it
  reads low.
- `nlm_tap` synchronizes each bit of the count (both stages cleared by `tap_trst_n`) and loads
  its copies of done and the pass flags when the synchronized count differs from the count it saw
  last (`tap.result_seen`). No `tap_tck` edge is needed between two runs, and a TAP reset never
  loads a result again that reached the TAP before it (interface specification, MBIST_STATUS,
  TAP reset and Requests that meet; specification, Clock-domain crossings).
- Synthesis gives 97,761 cells in Yosys's count (release 1.4: 97,926), 26,251.1 um2 with the
  macros.

`tests/defects/defects_tb.sv` has three more cases: `restart_stopped_tck` (a restart with
`tap_tck` stopped after Update-DR, with the engine busy and idle), `trst_after_result` (a TAP
reset 1,000 cycles after a result, with `tap_tck` running and stopped) and `resets_after_result`
(both resets after a result, the core reset falling from 6 ns before to 2 ns after the TAP
reset's release in 0.5 ns steps). Each fails on release 1.4's RTL (MBIST_STATUS 0000 for ever,
0FFF after the TAP reset, 0001 after both resets) and passes on release 1.5's. The bench's ten
runs pass.

The scan-exit simulation loads a non-zero count and the pass flags with the last shift of scan
test and checks that MBIST_STATUS reads its reset value after the exit, with the core reset and,
in its `no_reset` case, with the TAP reset alone, which now clears the count as well. The reset
simulation counts `mbist.result_count` and `tap.result_seen` as control state.

The ECO (`make eco-result`, `flow/eco_patch.py`, `flow/eco_result.tcl`) copies the fan-in cones
of the registers that the change touches from the resynthesised netlist into release 1.4's
touch-up database. The old done path's flops carry the new count and the TAP's bit 0 stages
under their new names, the logic left without loads is removed, the two stages of the
`tap_trst_n` synchronizer are stitched into chains 11 and 10 (one flop each, so every chain keeps
1,055 or 1,056 flops), and only the changed nets are routed again (`flow/eco_route.sh`). The
touch-up rounds (`flow/touchup.sh`) then run on the ECO's routed layout, and the final stage
reads it in place of the touch-up's (`FINAL_INPUT`). In eco-result-1 the patch added 60 cells,
removed 61 and routed 143 nets with no router violation in 2,237 s, and the touch-up found
nothing to repair. `make signoff SIGNOFF_FLAGS=--release` applies the release bars instead of
recording the figures.

| Figure | Release 1.4 (clean-7) | Release 1.5 (eco-result-1) |
|---|---|---|
| Setup at SS | +20.7 ps | +20.8 ps |
| Hold at FF: capture; other modes | +9.8 ps; +12.0 ps | +10.5 ps; +11.7 ps |
| Power on the steady state, IR drop VDD / VSS | 72.88 mW, 1.94% / 1.65% | 72.89 mW, 1.94% / 1.65% |
| Cell area (sign-off), cells without fill | 16,438 um2, 120,188 | 16,440 um2, 120,187 |
| `clk` insertion and skew at SS, derated | 336.4 ps, 61.3 ps | 335.8 ps, 60.5 ps |
| Mutants: all, control | 96.7%, 90.0% | 96.7%, 90.0% |
| Time to the final layout | 5 h 24 min of stages | 66 min (synthesis, ECO, touch-up, final stage) |

## Release 1.4

Release 1.4 is a full-layer revision of release 1.3. It mends three RTL defects seen at the
ports, balances the clock groups on the latencies that the layout will have, to restore the
insertion and hold margins that release 1.3 lost to a root delay buffer added on an estimate,
and takes the functional power and IR drop on the sustained workload's steady state.

RTL changes (commits f6002e3 and 1dd57b1):

- `nlm_loader`: while `s_axis_tready` is low no beat is in flight, so a tile's last beat counts
  as inside the tile and never waits for the next tile's half. Before, a last beat offered after
  an idle source cycle waited until aggregation had read the tile before, which hung the stream
  when the sink held `m_axis_tready` low.
- MBIST result crossing (`nlm_mbist`, `nlm_tap`, `nlm_sync`): the core's done falls when the core
  sees the start level fall, the pass flags change only at the end of a run, and `tap_trst_n`
  clears both stages of the TAP's done synchronizer. A result now reaches MBIST_STATUS when
  `tap_tck` was stopped through the run, a run that starts right after another never reads done
  with cleared flags, and no stale done is copied after the resets (specification, Clock-domain
  crossings).
- `nlm_tap` writes the start level and the instruction on the falling `tap_tck` edge in Update-DR
  and Update-IR, as IEEE 1149.1 asks, so a run starts a few `clk` cycles after that edge.
- Synthesis gives 97,926 cells in Yosys's count (release 1.3: 97,755).

`tests/defects/defects_tb.sv` is a second extra bench of `signoff/nlm.toml`, with the cases
`last_beat`, `last_beat_rate`, `done_stopped_tck`, `quick_restart`, `stale_done`,
`trst_during_run` and `update_dr_edge`. The first six fail on release 1.3's RTL and pass on
release 1.4's. `trst_during_run` (a TAP reset during a run with `tap_tck` stopped until after
it) passes on release 1.3's RTL and failed on a first version of the mend that set the
synchronizer's stages to 1. The bench's seven runs take about 3 s. The scan-exit simulation
keeps its cases; `tap_trst_n` now clears the done stages, so the exit needs no `tap_tck` cycles
ahead of the TAP release (integration notes, Scan).

CI also checks the scan chains on the DFT result of its placement (`make check-chains`,
`scripts/check_chains.tcl`): 16 chains from `scan_in[c]` to `scan_out[c]`, four in each scan
group by the scan clock that reaches each flop, every scan flop in exactly one chain, and lengths
within one flop. On the CI placement of commit f6002e3 it read 16 chains of 1,055 or 1,056 flops
and passed; `make check-chains-bad` moves two flops of chain 0 into chain 4 and swaps the ports
of chains 8 and 12, and the check fails on `chain_groups`, `flop_groups` and `chain_balance`.

The flow changes:

- Clock wire model (`flow/clock_rc.tcl`): 19.8 ohm/um and 0.13 fF/um for every clock net, the
  trunks' resistance and a capacitance fitted to release 1.3's extraction, where the kit's M5
  figures read the groups' means 19 to 42 ps high (specification, Clocking, Budget).
- Clock port buffers, trunk buffers and roots are `BUFx12f`, faster than `BUFx16f` and `BUFx24`
  at the same input load.
- The groups are balanced at the clock-tree stage on the model and again in the ECO on the
  extracted wires, before any repair, by changes that fit into each group's gap
  (`flow/clock_balance.tcl`, reports `cts_balance.rpt` and `eco_balance.rpt`). On release 1.3's
  routed layout the ECO's balancing reads the groups' spread from 28.8 ps down to 7.4 ps.
- Capture-mode hold repair keeps the nets of mission setup paths under 60 ps from buffering
  (`flow/mission_paths.tcl`). In release 1.3 it put two hold buffers in the route stage and one in
  the touch-up, 87 ps in all, on the D net of the worst setup path. The route stage reports the
  capture-mode hold endpoints by launch and capture group before its repair, with its repair time.
- The touch-up runs in rounds (`flow/touchup.sh`): each extracts and times the layout that the
  last one routed, and repairs again only where it is under the threshold, so that its last
  figures are those of an extracted, routed layout.
- The repairs on the global routes (global-route and route stages) run without incremental
  global routing, on a full global route made before each, with the nets that they change
  estimated from placement (`flow/global_repair.tcl`). Incremental routing met GRT-0228 and
  GRT-0229 in every trial. Mission-mode hold repairs keep 15 ps of setup.
- `make signoff` runs the own scripts five at a time beside the sign-off command, and CI runs the
  power-grid checks, the placement checks and the early sign-off side by side.
- The clock-tree stage's pin-slew repair estimates the wires again after each net that it splits
  (commit 0501245). On release 1.4's placement it split two nets, and the `insert_buffer` after
  the first net's odb edits stopped with EST-0104 (inconsistent parasitics state).
- The gate-level workload run dumps the steady state for the functional IR map, the window of the
  sign-off power figure (3,119.9 to 9,301.0 ns, 5,256 cycles, on the synthesized netlist).

Release 1.4's build is run clean-7 (runs/clean-7.rst): `make signoff THREADS=14` in a fresh clone
with an empty build folder, started at 01:39 UTC on the 28th with commit 1dd57b1. Its clock-tree
stage stopped with EST-0104, and the same command with commit 0501245 in the same clone and build
folder resumed it at 02:57 UTC: make kept synthesis to DFT, whose inputs the two commits share,
and ran the clock-tree stage again. The release commit is therefore 0501245, built from a
checkout whose stages up to DFT came from 1dd57b1 with the same inputs, as release 1.1's clean-3b
was. The run was stopped by hand at the start of the touch-up and resumed there with the same
command and commit. It ended with SIGNOFF PASS (27 checks; the lock is not applicable in that
clone, which is not beside the locked files) and every own script passing. Commit be4e343 records
its figures (`runs/signoff.csv`) and scan-chain description and raises the sign-off goals of setup
and hold to release 1.4's 15 ps and 8 ps; the release run was made at that commit.

Trials on release 1.3's placement (runs/balance-1.rst; balance-2 leaves out the clock-tree
stage's balancing and went through the detailed route and the ECO):

| Figure | clean-5 (release 1.3) | Trials |
|---|---|---|
| clk insertion, skew at SS, derated, extracted | 349.1 ps, 66.5 ps (final layout) | 325.5 ps, 48.3 ps (balance-2, final layout); 325.3 ps, 57.0 ps before the ECO |
| Scan groups' insertion at SS, final layout | 311.3 to 346.4 ps | 308.3 to 322.5 ps (balance-2) |
| Group means on the extracted wires | 328.3 to 299.3 ps, 29.0 ps apart | 302.1 to 288.1 ps, 14.0 ps apart before the ECO; 5.3 ps apart on the final layout |
| Flow's last figures, setup at SS and hold at FF | +14.1 and +5.7 ps at sign-off | +30.9 and +10.3 ps (balance-2, final stage, both modes); not signed off |
| Touch-up's own figure against the routed result | 12.0 ps, routed 5.7 ps | 11.0 / 12.0 ps, routed 10.3 / 10.3 ps (func / capture) |
| clk latest sink on the clock-tree stage's model | 338.3 ps (fitted model on its database) | 312.9 ps |
| Global-route stage, setup at SS after repair; on the final global routes | +15.0 ps; +9.3 ps | +15.1 ps; +11.0 ps (balance-1) |
| Route stage, capture-mode hold buffers and repair time | 2,110, about 63 min | 4,854, 94 s (balance-2) |
| Route stage time | 6,466 s on 14 threads | 2,204 s on 12 threads (balance-2) |
| ECO time (extraction, repairs, routing) | 2,125 s | 1,577 s (balance-2) |

Release 1.4 against release 1.3 (figures of the sign-off command unless a script is named; the
goals are release 1.4's, from the sign-off configuration where the command measures the figure,
else judged here):

| Figure | Release 1.3 (clean-5) | Release 1.4 goal | Release 1.4 (clean-7) |
|---|---|---|---|
| clk insertion at SS, derated (`make check-clock-tree`) | 349.1 ps | 335 ps | 336.4 ps, missed by 1.4 ps |
| clk skew at SS, derated | 66.5 ps | 60 ps | 61.3 ps, missed by 1.3 ps |
| Scan groups' insertion at SS, derated | 311.3 to 346.4 ps | 335 ps | 308.2 to 333.3 ps (group 0 329.9, 1 313.3, 2 333.3, 3 308.2) |
| Scan groups' skew at SS, derated | 31.3 to 42.6 ps | | 32.7 to 50.1 ps |
| clk at FF, insertion and skew | 241.9 ps, 46.7 ps | | 239.1 ps, 53.0 ps |
| Group means, final layout (flow's final report, from the port with its driver) | 328.3, 320.8, 306.2, 299.3 ps, 29.0 ps apart | 10 ps apart (budget) | 325.4, 322.0, 340.0, 320.5 ps, 19.5 ps apart |
| Group means, clock-tree stage model and final layout (`make check-clock-tree-cts`, `check-clock-tree`, SS derated) | | | model 294.5, 299.9, 295.0, 297.0 ps; final 301.3, 297.9, 315.8, 296.4 ps |
| Setup at SS, func and mbist | +14.1 ps | +15 ps | +20.7 ps |
| Setup at SS, shift and capture | +497.7 ps | | +518.0 ps |
| Hold at FF, func and mbist | +11.6 ps | +8 ps | +12.0 ps |
| Hold at FF, shift | +11.6 ps | +8 ps | +12.0 ps |
| Hold at FF, capture | +5.7 ps | +8 ps | +9.8 ps |
| Hold at SS, every mode | +32.7 ps | | +32.3 ps |
| Capture-mode hold buffers of the route stage, repair time | 2,110, about 63 min | | 425, 250 s (then 44 in the ECO and 1,397 in the touch-up, on extracted wires) |
| Touch-up's last figure against sign-off, capture hold at FF | 12.0 ps against 5.7 ps | within about 1 ps | 9.8 ps against 9.845 ps |
| Cells, synthesized (sign-off's count) | 97,744 | | 97,915 |
| Cells without fill, spares included | 118,523 | | 120,188 |
| Cell area, spares included | 16,303 um2 | 17,000 um2 | 16,438 um2 |
| Functional power | 71.81 mW on the whole workload run | 73.0 mW | 72.88 mW on the steady state |
| Functional IR drop (sign-off; own maps) | 1.94% (whole run); 1.82% / 1.47% | 2.30% | 1.94% VDD, 1.65% VSS (steady state); 1.82% / 1.47% |
| Shift IR drop, own maps | 0.83% / 0.73% | | 0.83% / 0.73% |
| Scan X check, unknown flops | 0 / 0 / 0 | 0 | 0 / 0 / 0 |
| Spare check | PASS, worst 16.12 to 16.50 um | PASS | PASS, worst 16.12 to 16.42 um |
| Mutants (all, control) | 93.3%, 90.0% | | 96.7% (29 of 30, 1 proved equivalent), 90.0% |
| Stages of `make signoff` | 15,772 s (4 h 23 min), sign-off about 45 min | 5 h in all | 19,453 s (5 h 24 min), sign-off 67 min, 6 h 31 min in all, on a slower machine |
| Route stage, ECO, touch-up | 6,466 s, 2,125 s, 1,630 s | | 4,970 s, 3,033 s, 5,662 s (three rounds) |
| CI (`.ci/run`, empty HOME) | 1,155 to 1,241 s in rehearsals | 18 min in rehearsals, 20 min | 890 s and 996 s in idle rehearsals; 887 s when commit 2ef6da9 landed |

The setup, hold, area, power and IR goals are met and judged by the sign-off configuration's goal
rows. The two `clk` goals are missed. Group 2's mean on the final layout is 17.4 ps later than the
ECO's balancing predicted for its two changes (`clock_root2` to `BUFx6f`, `clock_trunk2_2` to
`BUFx16f`, +10.6 ps on the wires extracted before the ECO), while the other three groups ended
within 1 ps of their predictions. At the latest sink, group 2's clock arrives 26.0 ps later than
before the ECO (timing at SS on both databases, runs/clean-7.rst), and 10.6 ps of that is the wire
from `clock_root2` to its four taps, 7.4 ps before and 18.1 ps after, where the weaker `BUFx6f`
drives the rerouted root net and the slew at the taps went from 37 to 76 ps. The taps then lose
4.1 ps more to that slew. The balancing accepted that change with a load slew of 58.7 ps, and its
prediction missed most of the wire's delay. This is one attempt at the goal, of the
three that the goal asks before it is given up (section Status, Open). The group means lie
19.5 ps apart on the final layout, against the budget's 10 ps.

## Release 1.3

Release 1.3 is a full-layer revision, built from synthesis by one `make signoff`.

- RTL: `nlm` forms `read_hold = scan_mode & ~tap_trst_n` and both SRAM wrappers AND their read
  data with its inverse, as release 1.2's patch did. Synthesis is byte for byte the reference
  synthesis of release 1.2: 97,744 cells in sign-off's count, against 96,106 for release 1.1.
  The read-hold bench runs in CI as an extra bench of `signoff/nlm.toml`.
- Spare cells (specification, Spare cells): 191 clusters of `INVx2`, `BUFx4`, `NAND2x1`,
  `NOR2x1`, `AND2x2`, `OR2x2`, `AOI21x1`, `OAI21x1`, `XOR2x2`, `DFFHQNx1`, `TIELOx1` and
  `TIEHIx1`, all RVT, on a grid at 15.1 um, 2,292 cells and 245 um2. Inputs are tied to the
  cluster's `TIELO`, outputs are open, and the cells are fixed and don't-touch. No standard cell
  may lie more than 24 um from a spare of each type, the distance at which a fix through a spare
  costs at most 119 ps at SS (`scripts/spare_spacing.py`). `make check-spares` measures them in
  CI and on the final layout. The integration notes give the metal-only ECO procedure.
- Power recovery: the cells that `repair_timing -recover_power` resized get their size back where
  a net they drive comes within 10% of the slew limit, and repair then has little to mend.
- Capture-mode hold: the route stage buffers each D pin that its hold repair leaves under the
  10 ps margin, where mission setup has 45 ps for the buffer. In spares-1 the repair itself
  reached the margin, and legalization and the last global route left +2.7 ps at FF, and detailed
  routing +1.5 ps in clean-5. The specification (Repair margins) gives the stage's margin at its
  end as 0 ps, with the reason.
- Global routing runs without the clock trunks' double-spacing rule, which the route stage gives
  back for a last global route and the detailed router. With the rule, incremental global routing
  stopped with GRT-0229 after hold repair (runs/spares-1.rst).
- The exit from scan test is simulated on the RTL (in CI) and on the final netlist
  (`make scan-exit`), with the case without the core reset as the documented hazard.

Judged at placement and global route (run spares-1, runs/spares-1.rst), against release 1.1's
clean run clean-3:

| Figure | clean-3 | spares-1 |
|---|---|---|
| Placed instances, cell area | 102,487, 15,014.5 um2 | 106,036, 15,388.5 um2 (245 um2 spares) |
| Setup at SS after placement | +31.7 ps | +33.5 ps |
| Power recovery: nets over 288 ps after it, cells given back their size, buffers from repair | 217, none, 362 | 210, 209, 4 |
| Global routes after repair: setup at SS, hold at FF | +9.8 ps, +10.0 ps | +15.0 ps, +10.0 ps |
| Global routes after repair: instances, cell area | 108,049, 15,723.0 um2 | 111,385, 16,004.8 um2 |
| Route stage, capture mode: hold buffers, hold at FF at its end | 4,779 cells added, +4.6 ps | 5,503 cells added (2,110 hold buffers), +2.7 ps; no pin left under 10 ps after repair |
| Global-route overflow | none | none |
| Spares: worst distance of a cell to a spare of each type | none | 15.93 to 16.42 um, limit 24 um |

The build of release 1.3 is run clean-5 (runs/clean-5.rst), `make signoff THREADS=14` of commit
ea2909c from a clean clone with an empty build folder. It started at 04:41 UTC, was stopped in
the route stage at the end of its session, and resumed at 07:13 UTC with the same command in a
clone of the same commit whose `build/` pointed to the same folder. Its stages took 4 h 23 min in
all (route 1 h 48 min, of it about 63 min of single-threaded capture-mode hold repair), and the
second part ended at 11:23 UTC with the sign-off command and the own scripts. Without the stop
a run would take about 5 h 37 min, more than the five hours planned.
A rehearsal of `.ci/run` at commit 2ee22ef with an empty HOME passed in 707 s (11 min 47 s) on
a shared machine, at a load average of 3 to 16 with another run's clock-tree stage on 8 threads.
Rehearsals before that commit took 1,155 to 1,241 s. The flow branch, synthesis to the early
sign-off, sets the time. In that rehearsal synthesis took 353 s, the CI placement 75 s, the DFT
stage 31 s and the early sign-off 220 s.

Release 1.3 against release 1.2 (figures of the sign-off command unless a script is named):

| Figure | Release 1.2 (x-bounding-2, 57dca2c) | Release 1.3 (clean-5, ea2909c) |
|---|---|---|
| Cells without fill and without spares (flow) | 115,395 | 116,231 (118,523 with the 2,292 spares) |
| Standard-cell area, sign-off (flow) | 16,056 um2 (16,281) | 16,303 um2 (16,528), spares 245 um2 |
| Power on the workload at SS; clock; macros | 71.94; 6.80; 49.91 mW | 71.81; 6.56; 49.92 mW |
| Functional IR drop, sign-off; own maps VDD / VSS | 1.94%; 1.82% / 1.47% | 1.94%; 1.82% / 1.47% |
| Shift IR drop, VDD / VSS (`make check-ir-shift`) | 0.84% / 0.73% | 0.83% / 0.73% |
| Setup, func and mbist, SS / TT / FF | +21.7 / +225.0 / +334.1 ps | +14.1 / +244.0 / +348.0 ps |
| Setup, shift and capture, SS / TT / FF | +504.2 / +601.4 / +653.3 ps | +497.7 / +595.6 / +648.5 ps |
| Hold, func, mbist and shift, SS / TT / FF | +32.0 / +18.9 / +12.0 ps | +32.7 / +19.1 / +11.6 ps |
| Hold, capture, SS / TT / FF | +32.0 / +18.9 / +8.9 ps | +32.7 / +19.1 / +5.7 ps |
| clk insertion and skew at SS, derated (`make check-clock-tree`) | 330.3 ps, 49.8 ps | 349.1 ps, 66.5 ps |
| Scan groups insertion, skew (`make check-clock-tree`) | 314.5 to 327.8 ps, 36.5 to 46.9 ps | 311.3 to 346.4 ps, 31.3 to 42.6 ps |
| Flops unknown after a capture, zeros / ones / random (`make scan-x`) | 0 / 0 / 0 | 0 / 0 / 0 |
| Spare cells, worst distance to a spare of each type (`make check-spares`) | none | 191 clusters, 16.12 to 16.50 um (limit 24 um) |
| Wire length | 839,490 um | 851,033 um |

Setup fell by 7.6 ps and capture-mode hold at FF by 3.2 ps, both still above the goals of 10 ps
and 5 ps, and the clock insertion of clk rose by 18.8 ps to within 0.9 ps of its limit. The
insertion comes from one buffer: at the clock-tree stage the estimate put group 2's mean latency
at 373.0 ps (release 1.1: 363.3 ps), so the balancing step added a 15.1 ps root delay buffer ahead
of group 0, which on the routed layout made group 0 the latest group (its sinks 18.1 ps later on
average than on release 1.1's final layout, whose clock tree release 1.2 kept). The worst capture hold path runs from group 1 into `A0.macro` in
group 0 through that buffer. Balancing against routed latencies would remove it; that change is
not in release 1.3. The worst setup path (`loader.remaining[2]_reg` to `loader.ready_reg`) ends
in group 0 and gains from the buffer, but carries three hold buffers of 87 ps in all; which
repair added them was not traced.

## Release 1.2

The files and targets named in this section are those of commit 57dca2c; release 1.3 retired them
when the hold went into the RTL.

Release 1.2 gates each SRAM read-data bit with `read_hold`, which is `scan_mode` high with
`tap_trst_n` low, the state in which the tester holds the block through shift and capture
(specification, Read data in scan test; integration notes, Scan). It is made as an ECO on release
1.1: `eco/x_bounding/rtl.patch` changes a copy of the frozen RTL, and `make x-bounding` puts 1,208
`AND2x2` gates, their hold logic and a buffer tree into release 1.1's routed layout before fill,
routes the changed nets, repairs hold, and writes the final database, netlist, SPEF and GDS into
`build/flow/x-bounding`. Release 1.1's RTL, scripts and stages stay as they are, and `make` still
builds it. `signoff/nlm_x_bounding.toml` signs the ECO off with release 1.1's goals and a
`[frozen]` table against release 1.1's routed layout.

Its layout is run x-bounding-2 (runs/x-bounding-2.rst, commit 57dca2c), made on a copy of run
clean-3b's stages. `signoff run signoff/nlm_x_bounding.toml --record` on it gave **SIGNOFF PASS**
with 29 checks, the lock, `frozen`, `equiv`, `rtl`, `gatesim` and the goals included, and every own
script of release 1.2 passed. The figures below are that run's, beside release 1.1's (run
clean-3b, signoff-10).

| Figure | Release 1.1 (clean-3b) | Release 1.2 goal | Release 1.2 (x-bounding-2) |
|---|---|---|---|
| Flops unknown after a capture, loads of zeros / ones / random bits | 1,180 / 1,164 / 748 | 0 | 0 / 0 / 0 |
| Cells without fill (flow) | 114,110 | | 115,395 |
| Standard-cell area, sign-off (flow) | 15,943 um2 (16,168) | <= 17,000 um2 | 16,056 um2 (16,281) |
| Power on the workload at SS | 71.91 mW | <= 73.0 mW | 71.94 mW |
| Clock / macro power | 6.80 / 49.97 mW | | 6.80 / 49.91 mW |
| Setup, func and mbist, SS / FF | +21.8 / +334.3 ps | >= +10 ps | +21.7 / +334.1 ps |
| Setup, shift and capture, SS / FF | +504.2 / +653.3 ps | | +504.2 / +653.3 ps |
| Hold, func, mbist and shift, SS / FF | +32.0 / +11.4 ps | >= +5 ps | +32.0 / +12.0 ps |
| Hold, capture, SS / FF | +32.0 / +9.7 ps | >= +5 ps | +32.0 / +8.9 ps |
| Worst read path, setup at SS / hold at FF (func) | +788.2 / +109.6 ps | | +733.3 / +140.1 ps |
| Functional IR drop, VDD / VSS | 1.94% / 1.64% | <= 2.30% | 1.94% / 1.64% |
| Shift IR drop, VDD / VSS | 0.82% / 0.72% | <= 3% | 0.84% / 0.73% |
| clk insertion and skew at SS, derated | 330.3 ps, 50.1 ps | <= 350 ps, <= 80 ps | 330.3 ps, 49.8 ps |

The `[frozen]` check compared the final layout with release 1.1's routed database before fill and
kept ports, pins, pin order, outline, clock tree and placement: 1,285 cells added (1,208 gates, an
inverter, an OR gate, two repeaters, 43 tree buffers and 30 hold buffers of the touch-up), none
removed, resized or moved, and 2,564 nets rerouted. The first run of the ECO, x-bounding-1
(runs/x-bounding-1.rst), failed sign-off on 325 ps of slew at the hold inverter's input, which sat
at the gates' centroid at the end of a 226 um branch. Run x-bounding-2 places the hold logic beside its
sources. `signoff run signoff/nlm_x_bounding.toml --release` on this build gave **SIGNOFF PASS**
with 30 checks passing, the lock, the goals and the record included, and none open
(runs/release-1.2.rst, GDS SHA-256 in the record).

## Release 1.1

Release 1.1 recovers the area and power that the flow of release 1.0 added without need, with the
RTL unchanged: buffer trees on `scan_en` and `tap_trst_n` in place of gain buffering, built again
at the clock tree with the clock-gate copies, power recovery on the global routes with the trees
held out of it, smaller clock leaves, lower early hold margins, a wider capture-mode hold margin
at the touch-up, and a stronger grid at the small macros and on M8 and M9 (runs/recovery-1.rst,
runs/clean-2.rst, runs/clean-3.rst). Its layout is run clean-3b (commit 87b497a), and
`signoff run signoff/nlm.toml --release` on that build gave **SIGNOFF PASS** with 29 checks passing,
the lock, the goals and the record of signoff-10's figures included, and none open
(runs/release-1.1.rst, GDS SHA-256 in the record).

| Figure | Release 1.0 (clean-1) | Release 1.1 goal | Release 1.1 (clean-3b) |
|---|---|---|---|
| Standard-cell area (sign-off) | 18,987 um2 | <= 17,000 um2 | 15,943 um2 |
| Cells without fill | 141,687 | | 114,110 |
| Power on the workload at SS | 75.49 mW | <= 73.0 mW | 71.91 mW |
| Clock network power | 8.60 mW | | 6.80 mW |
| Other standard cells | 16.92 mW | | 15.14 mW |
| Functional IR drop, VDD / VSS | 2.39% / 2.10% | <= 2.30% | 1.94% / 1.64% |
| Shift IR drop, VDD / VSS | 1.02% / 0.91% | <= 3% | 0.82% / 0.72% |
| Setup at SS | +10.3 ps | >= +10 ps | +21.8 ps |
| Hold at FF | +8.6 ps | >= +5 ps | +11.4 ps, capture +9.7 ps |
| clk insertion and skew at SS, derated | 333.9 ps, 52.9 ps | <= 350 ps, <= 80 ps | 330.3 ps, 50.1 ps |

The goals stand as `[[goal]]` rows in `signoff/nlm.toml`. The first clean run of this release,
clean-2 (commit 1d9b30c), failed on slew at 44 clock-gate `SE` pins and on the hold goal; the
second, clean-3 (commit f68bdf3), met every goal and failed on the hold goal's pending row, which
had gone stale, and on six slew pins of one scan flop's net, which the ECO of commit 87b497a
sizes. Run clean-4 (runs/clean-4.rst) rebuilt release 1.1 from synthesis at commit 6b6f6c1, and
its stages up to the touch-up's repair are byte for byte those of clean-3 and clean-3b; it was
stopped in the touch-up's last routing.

## Release 1.0

Release 1.0 is the layout of run clean-1, commit 3c63793: `make signoff` from a clean checkout
with an empty build folder (runs/clean-1.rst) gave SIGNOFF PASS (signoff-7), and `signoff run
signoff/nlm.toml --release` on that commit and its clean build gave **SIGNOFF PASS** with 29 checks
passing, the lock and the record of signoff-7's figures included, and none open
(runs/release-1.0.rst). Commit 3c63793 still builds it (run recovery-1). Its views are built by
`make handoff` and never committed; the GDS's SHA-256 is in the release record. Its small layout
picture is runs/images/release10_layout_small.png, release 1.1's is
runs/images/release11_layout_small.png and release 1.2's is runs/images/release12_layout_small.png.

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
generated cases, runs `signoff run signoff/nlm.toml --only lock,design,bench,coverage,mutants`
(the read-hold and defect benches included), runs the scan-exit simulation on the RTL and its bad
case, and takes the flow through a legalized global placement with the spare cells and the DFT
stage, with the constraint, macro, supply, floorplan and spare checks, the chain check on the DFT
result (the bad cases of the spare and chain checks included) and `signoff run --early` on that
database. The flow branch checks each supply net of the power
grid beside the scan stage and the placement, and runs the placement checks beside the DFT stage
and the early sign-off, which uses 12 cores.

## Flow

| Target | Stage | Script |
|---|---|---|
| `make synth` | Yosys synthesis to ASAP7 LVT and RVT | flow/synth.tcl |
| `make floorplan` | outline, macro row, pins, taps | flow/floorplan.tcl |
| `make pdn` | M1 to M9 power grid, and a connectivity check of each supply net in a session of its own | flow/pdn.tcl, flow/pdn_check.tcl |
| `make scan` | scan flop swap | flow/scan.tcl |
| `make place` | spare-cell clusters fixed ahead of placement, timing-driven placement, buffer trees on scan_en and tap_trst_n, repair of slew, capacitance, long wires and failing paths | flow/place.tcl, flow/spares.tcl, flow/fanout_tree.tcl |
| `make dft` | scan groups, test clock muxes, chains, scan outputs gated with scan_mode | flow/dft.tcl |
| `make cts` | clock trunks, distribution and leaves, clock-gate copies, the scan_en tree built again with the copies, port registers on leaves near the mean, clock pins split below 60 ps at SS, repair | flow/cts.tcl, flow/clock_tree.tcl, flow/fanout_tree.tcl, flow/port_clock.tcl, flow/clock_slew.tcl |
| `make global-route` | global routing; slew and setup repair, power recovery on paths with slack (the scan_en and tap_trst_n trees held out), the recovered cells that drive a net within 10% of the slew limit given back their size, slew and setup repair again, hold repair, on the global routes in mission mode; the mission setup slack of every endpoint recorded | flow/route_global.tcl, flow/slew.tcl |
| `make route` | hold repair in capture mode on the global routes, a buffer at each D pin still under the 10 ps margin where mission setup has 45 ps, detailed routing | flow/route.tcl |
| `make eco` | extraction; mission mode: clock pins over 60 ps at SS split into clusters (normally none), hold repair, slew drivers sized up, setup repair by sizing; capture mode: hold repair; mission mode again: setup repair by sizing; then routing of every net whose pins changed, repeated with the net of any pin that has no access point | flow/extract.tcl, flow/eco.tcl, flow/eco_nets.tcl, flow/clock_slew.tcl, flow/eco_capture.tcl, flow/eco_setup.tcl, flow/eco_route.tcl, flow/eco_route.sh |
| `make touchup` | extraction of the ECO's routed layout, hold repair where under 6 ps in mission mode (to 8 ps) and under 10 ps in capture mode (to 12 ps), routing of the changed nets | flow/eco_touchup.tcl |
| `make eco-result` | with `ECO_BASE` set: release 1.5's functional ECO on release 1.4's touch-up database, routing of the changed nets and the touch-up rounds, in `build/flow/eco-result`; the final stage then reads its layout | flow/eco_patch.py, flow/eco_result.tcl, flow/eco_route.sh, flow/touchup.sh |
| `make final` | fill, final database, netlist, SPEF, GDS | flow/finish.tcl, flow/stream.py |
| `make final-image` | pictures of the final routed layout (full and small) and of its clock nets | flow/final_image.tcl |
| `make check-spares` | spare cells by type and region, their ties and open outputs, and the worst distance from a cell to a spare of each type | scripts/check_spares.tcl, scripts/break_spares.tcl |
| `make check-chains` | on the DFT database (or the one `SCAN_ODB` names): 16 chains, four per scan group by the scan clock at each flop, every scan flop in one chain, lengths within one flop | scripts/check_chains.tcl, scripts/break_chains.tcl |
| `make scan-exit` | the exit from scan test on the RTL and the final netlist, with the case without the core reset, stale TAP synchronizer stages and random chain contents | tests/scan_exit/ |
| `make scan-x` | the scan X check on the final netlist: no chain flop unknown after loads of zeros, ones and random bits | tests/scan/ |
| `make signoff` | the whole flow, the sign-off command with `--record`, and the own scripts: scan-chain description, shift simulation, reset, clock, SLVT, chain, IR and shift-exception checks, the MBIST and scan-exit simulations, the scan X check with its bad case, the spare check with its bad case, and the views; for release 1.3 (clean-5) 4 h 23 min of stages and about 5 h 37 min in all on 15 cores with THREADS=14; 4 h 03 min for release 1.1 in clean-3 (shared) | |

## Hand-off views

`make handoff` writes the views of the build's final layout into `build/flow/handoff`. They are
built, never committed. The views of release 1.5 are those that `make signoff` wrote in run
eco-result-1, those of release 1.4 come from run clean-7 and those of release 1.3 from run
clean-5; those of release 1.2 come from its own commit, with `make handoff
VIEW_BUILD=build/flow/x-bounding`. The scan-chain description in `doc/` is release 1.5's (run
eco-result-1, `make scan-chains` on its final layout).

| View | File | Made by |
|---|---|---|
| GDS | nlm.gds | `make final` (flow/stream.py), copied by `make handoff` |
| abstract | nlm.lef | `make handoff` (flow/views.tcl, slow-corner session) |
| timing model, SS and FF | nlm_SS.lib, nlm_FF.lib | `make handoff`, one session a corner, from constraints/views.sdc |
| scan-inserted netlist | nlm.v | `make final` |
| parasitics, SS and FF | nlm_slow.spef, nlm_fast.spef | `make final` |
| constraints of each mode | func.sdc, shift.sdc, capture.sdc, mbist.sdc, common.sdc, tap.sdc | `make handoff` |
| scan-chain description | scan_chains.txt | `make scan-chains` (scripts/scan_chains.tcl) |

`make check-views` compares the abstract's pins with the block and the floorplan's edges and the
timing models' stream arcs with the block's own timing. `make mbist-sim` runs MBIST through the
TAP on the final netlist. `doc/integration.rst` describes how to use the views.

Each stage saves a database under `build/flow/` and reruns only when the content of its inputs
changes.

A clean `make signoff` of release 1.4 took 5 h 24 min of stages in run clean-7, 1 h 23 min of
them in the route stage and 1 h 34 min in the touch-up, and 67 minutes for the sign-off command
beside the own scripts, on a 2.0 GHz machine with 15 cores. Release 1.3 took 4 h 23 min of stages
in run clean-5, 1 h 48 min of them in the route stage, and about 45 minutes of sign-off. For
earlier releases it took 4 h 03 min in run clean-3, 3 h 42 min in run clean-2 and 2 h 45 min
in run clean-1, all with THREADS=14 on 15 cores. Plan for more: a machine of the same kind took
6 h 39 min for release 1.0, most of it in detailed routing and in the sign-off command, and
clean-2 and clean-3 shared their machine with other runs for part of their time. If a run stops before it ends, run `make
signoff` again in the same checkout with the same `build/` folder. Every stage whose inputs are
unchanged is kept, so the run resumes at the stage that was interrupted, which starts over. A new
checkout of the same commit resumes the same way if its `build/` link points to the old folder,
and so does a copy of the folder with its file times kept (`cp -a`): run clean-3b resumed from a
copy of clean-3's stages in a checkout of a later commit that changed only the ECO. A detailed
route takes about 21 GB: clean-3b's touch-up router was killed for memory while clean-3's sign-off
command ran beside it, and a second `make signoff` resumed it.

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

Release 1.5 is signed off on run eco-result-1 (runs/eco-result-1.rst), the MBIST result ECO on
release 1.4's routed layout. Release 1.4 is signed off on run clean-7 (runs/clean-7.rst): `make
signoff` of commit 0501245 in a fresh clone, on stages up to DFT that commit 1dd57b1 made with
the same inputs, resumed once at the touch-up after a stop by hand, with SIGNOFF PASS and every
own script passing. Release 1.3 is
signed off on run clean-5 (runs/clean-5.rst), release 1.2 on run x-bounding-2
(runs/x-bounding-2.rst), release 1.1 on run clean-3b (runs/clean-3b.rst), and release 1.0 on run
clean-1 (runs/clean-1.rst). The clock distribution is the specification's (Clocking section):
matched-length SLVT trunks from the test clock muxes at the southwest entry, a root, taps and
subtaps in each group's stripe, clock gates copied at the gate level and leaves of up to 20
registers (run route-6, runs/route-6.rst, for its design and trials).

Open:

- Release 1.5 reads `clk` insertion 335.8 ps and skew 60.5 ps at SS derated (eco-result-1), so
  it misses release 1.4's goals of 335 ps and 60 ps as release 1.4 did. Release 1.4 misses two of
  its goals, judged by `make check-clock-tree` against release 1.4's
  figures (the script's own bars are the specification's 350 ps and 80 ps, which pass): `clk`
  insertion 336.4 ps at SS derated against 335 ps, and `clk` skew 61.3 ps against 60 ps, both at
  `front.slot_b.row[5].value[83]_reg` in scan group 2. The four group means lie 19.5 ps apart on
  the final layout against the budget's 10 ps. The ECO's balancing predicted group 2 at 322.6 ps
  after its two changes and the final layout reads 340.0 ps (flow's final report); the other
  groups came within 1 ps. Most of the difference is the wire from `clock_root2` to its taps,
  7.4 ps before the ECO and 18.1 ps after it, with the swapped `BUFx6f` driving the rerouted root
  net (slew at the taps 37 ps before, 76 ps after). This is the first of the three attempts that a
  goal needs before it is given up, so the goals are not in the pending list. The next attempt
  would keep the balancing from weakening a root or trunk driver past the 40 ps load slew of the
  other stages, and time its changes on the routed wires before it keeps them.
- A clean `make signoff` took 6 h 31 min on this machine (2.0 GHz, 15 cores): 5 h 24 min of
  stages, of them route 4,970 s and a touch-up of three rounds 5,662 s, and 67 minutes of sign-off
  beside the own scripts, against the five hours asked. The touch-up's first round repaired 1,353
  capture-mode and 400 mission-mode hold endpoints on the extracted layout and routed 3,711 nets in
  1,926 s; its second round routed 118 nets in 1,722 s, most of it the router's fixed passes over
  the whole block.
- The MBIST result crossing: the pass flags cross without a synchronizer. A load by the TAP can
  meet a change of the flags only where `tap_tck` stops, or runs slower than a run, between the
  count's change reaching the TAP and the load edge, and the next run ends exactly at that edge;
  the copies then hold bits of two complete runs' flags (specification, Clock-domain crossings).
  Neither this case nor power-up from random states is simulated: the defect bench starts every
  flop at 0 (Verilator). The defect bench runs at 16 lanes in the sign-off; its ten runs were
  also run at 12 lanes on a scratch copy of the RTL with the default changed, and passed. Its
  `quick_restart` case cannot place its write at a `tap_tck` of 400 ns or slower.
- Release 1.5 is an ECO, and no clean `make signoff` of release 1.5's RTL without `ECO_BASE`
  has been run. In eco-result-1 the scan-exit simulation of the final netlist first failed in its
  `sequence` and `no_reset` cases, because the bench left `scan_en` high after its last shift;
  with the bench mended (commit ffca45b) it passed on the same netlist. The own scripts other
  than the scan-exit simulation ran at commit 15bdac1 and are not run again at ffca45b.
- The repairs on the global routes no longer use incremental global routing, which met GRT-0228
  and GRT-0229 (an edge's usage below zero) in every trial. In clean-7 the route stage's
  capture-mode hold repair took 250 s for 2,568 endpoints under 10 ps, all between groups
  (clean-5: about 63 minutes), and capture-mode hold at FF read -8.0 ps after legalization and
  the last global route. The ECO repaired 44 capture-mode endpoints and the touch-up 1,397 more on
  the extracted layout, so most of the capture-mode repair now happens on extracted wires, and the
  touch-up's routing of those buffers is the longest step after the route stage.
- CI with the defect bench and the chain check: a rehearsal of `.ci/run` with an empty HOME at
  commit ee467bd passed in 890 s (14 min 50 s) on the idle machine (synthesis 428 s, CI placement
  99 s, early sign-off 276 s, mutants 270 s), a second one at 3ec739b in 996 s (16 min 36 s),
  both under the 18 minutes planned, and one at f31f971 passed in 1,281 s while the
  release build's ECO ran beside it on 14 threads. CI passed in 887 s when the last stop landed
  (commit 2ef6da9). A rehearsal at commit ffca45b, with the three new defect cases,
  passed in 1,306 s beside release 1.5's sign-off run on 12 cores.
- The clock-tree stage names each driver copy of its pin-slew repair and the copy's net alike
  (`clock_slew0` to `clock_slew3` in clean-7), so the ECO's and the touch-up's timing read part
  of those four leaf nets' parasitics as pins of the copies (714 STA-1652 warnings). The final
  stage renames such nets, so the final SPEF and sign-off are not affected.
- Capture-mode repair keeps the nets of mission setup paths under 60 ps from buffering. In
  clean-7 it held back `loader.ready_reg/D` and `aggregate.read_base[5]_reg/D`;
  `loader.ready_reg/D` had +57.3 ps of mission setup on the final global routes.
- The mission-mode hold repair on the global routes does not go round on `L0.macro/wd_in[24]`:
  clean-5's log has no RSZ-0064, and the progress lines name the design's worst endpoint, which
  stayed at that pin at +7.1 ps from iteration 520 to 1,550 while one buffer an iteration went in
  elsewhere. The next pass mended it (`hold15019`). The pin is last because the macro's 50 ps
  hold time and its clock, 22 ps after the launching leaf, face a path of one gate.
- Review case V10 is simulated on the RTL, run spares-1's pre-layout netlist and clean-5's final
  netlist: the exit from random chain contents (one seed). The macro contents and a tile after
  the exit are not simulated.
- The scan X check drives the inputs as the integration notes say. With `tap_trst_n` high in scan
  test the read data is not held, and `tap.start_level` is unknown as well (review case X3).
- Mutants: in clean-7's sign-off the locked testbench catches 29 of 30 (96.7%) of the whole draw,
  with one more mutant (`entry_slot + 3'd1 == m[2:0]` stuck at 0 in `aggregate.entry_cover`)
  proved equivalent by the command, and 18 of 20 (90.0%) of the control class, above both bars;
  a run at commit 1dd57b1's tree read 28 of 30 (93.3%) and 90.0%. Three mutants survive, the same
  as at release 1.3.
  The inverted clock at the CLK pin of `front.window.frame[0].pair[2].staging_gate.gate` loads
  that staging column half a cycle early, at least 29 cycles before any read in the locked
  bench's runs, so it is equivalent with `scan_en` low. `aggregate.pick_go` stuck at 1 in
  `aggregate.row_rest` is equivalent, since a row is never left half done without a pick in the
  next cycle (0 such cycles counted). With `row_index[1] == beat_next` stuck at 0 in
  `out.row_closes` a beat leaves one cycle later (latency bound 70 cycles against 69, workload
  7,634 cycles against 7,633), inside the specification's 48-cycle latency limit, so only a test
  that fixed the RTL's own beat timing, which the specification leaves free, would catch it.
  These were measured with a monitor on a scratch copy of the RTL, not kept.
- `weight.readback_data` still has no enable, and loads zeros in every capture.
- Tried and not taken: clock nets on M5 to M7 (runs/route-6.rst: 351.5 ps on the global routes
  against 374.3 ps); in trial balance-1 they met GRT-0229 in the global-route stage like every
  other trial, before the repairs left incremental routing, and have not been tried since.

`make check-shift-exceptions` proves the shift-mode exceptions by constant propagation. It stands
beside the own scripts that `make signoff` runs.

RTL freeze: the RTL of commit f3ddcfb (with the later model-only change to the macro fault
hook) was frozen for releases 1.0 to 1.2. Its synthesis gives 96,117 cells and 26,095 um2 including
12,534 um2 of macros at their Liberty area (run route-4), and the outline that follows at 53%
starting utilization and 1.3:1 is a core of 256.5 x 196.32 um (die 260.8 x 200.6 um). Release 1.3
adds the read-data hold, for the reason of the release 1.2 ECO and the scan X check's unknown
captures; its synthesis gives 97,755 cells and 26,258.6 um2 with the same outline. Later RTL changes
need a reason from a report, a review or a failing test.
