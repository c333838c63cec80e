==========================
Solingen-NLM design review
==========================

The plan of Solingen-NLM was reviewed against the statement of work before
design work started (cases R1 to R14). A second review (cases S1 to S5)
changed the resets, the MBIST flags and arm rule, and the scan clock and
``scan_en`` timing. A third review (cases C1 to C8) covered the clock
distribution plan of the specification's Clocking section before its first
run. A fourth review (cases X1 to X14) worked the release 1.2 ECO, which holds
the SRAM read data at zero in scan test, from the specification's section
Read data in scan test and the ECO's RTL patch alone. A fifth review (cases
V1 to V14) worked the plan of release 1.3 from the specification and the plan
alone: the read-data hold in the RTL, the spare cells, the two flow changes
and the exit from scan test. A sixth review (cases K1 to K14) worked the
changed Clocking section of release 1.4 from the specification alone: the
clock wire model, the insertion budget and the two balancing steps. Each case
was worked through step by step until it failed. The table gives the failing case, its severity, the fix
that the Solingen-NLM specification now contains, and the test or run that
covers it. Bench runs are ``+test=NAME`` runs of the top-level testbench,
which pass in the function sign-off run of ``make ci-function``. A case is
covered when its test exists and passes. A sign-off check or script that
exists but has not yet passed on the final layout is marked so, and a case
whose run has not been made is marked planned. A case that its run measured
and found short of its figure is marked missed, with the figure and its known
cause, and a case that the run did not measure is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At W = 3 the loader, waiting with tile n+2, rewrote C0 rows 2 to 8
       about 10 cycles after the lanes finished tile n, while the central
       rows of target 6 were read about 16 cycles later. Output
       back-pressure caused the same at any W.
     - serious
     - A and B halves are released by the windows' last read of a tile, C
       halves by the aggregation unit's last read. Lists carry their half
       and index in a side FIFO.
     - bench run ``backpressure`` (W = 3 and W = 16 tiles back to back with
       long ``m_axis_tready`` gaps, every block checked against the model)
     - covered
   * - R2
     - A configuration beat between tile 19 (W = 16) and tile 20 (W = 14)
       was taken while tile 18 was still in the lanes, so tiles 18 to 20
       used the wrong W, k and offset. W = 17 wrote past a bank half.
     - serious
     - The first beat of a tile copies the pending set into the slot of its
       half, and every target carries its half bit. A beat with W outside 3
       to 16 is dropped and sets a sticky error flag.
     - bench run ``config`` (W, k and offset changed between every pair of
       tiles, and one W = 17 beat)
     - covered
   * - R3
     - With all matches of target j = 2 on rows 6 to 9, the 16-cycle row
       step took 27 cycles, and the latency reached 48 to 49 cycles against
       a bound of 48.
     - serious
     - Entries pass straight from the exponent units into an eight-entry
       register. At most seven matches can lie on rows 6 to 9. The worst
       case is 45 cycles, with one cycle each added by the select insert,
       the weight threshold and the pick stage of aggregation.
     - bench run ``latency`` with seven matches at dy = 2 for j mod 3 = 1
       and 2, and the RTL latency assertion in every run
     - covered
   * - R4
     - At a tile start the staging column supplied only columns 0 to 3, and
       at a target boundary the bands would load pixels from before the
       shift.
     - minor
     - Windows load whole words at a tile start, and bands load from the
       shifted view. The workload run measures 38.087 cycles a target at
       W = 16.
     - bench run ``workload`` (``FIGURE target_cycles``), and the first and
       last targets of every tile in every run
     - covered
   * - R5
     - Aggregation read a list back from L1 while the weight unit wrote the
       next list into L1.
     - minor
     - The newest list is always captured in the entry register, and list
       writes go ahead of read-back.
     - bench runs ``backpressure`` and ``readback``, with short gaps that
       force read-back
     - covered
   * - R6
     - A ``tap_trst_n`` pulse in mid-traffic flipped the start toggle and
       ran MBIST, which cleared every bank. A core reset after a boot-time
       MBIST did the same.
     - serious
     - The start is a level with an arm flag and is taken only while the
       engine is idle, so neither reset starts MBIST (see also S5).
     - bench runs ``reset_core`` and ``reset_tap``, after an earlier MBIST,
       with outputs checked
     - covered
   * - R7
     - ``rst_n`` fell between edges with ``s_axis_tvalid`` and
       ``s_axis_tready`` high, and a beat was accepted and then dropped.
       ``m_axis_tvalid`` showed the first beat of a block without its last.
     - serious
     - The gating of the pins with the synchronizer output was replaced by
       the synchronous pin clear of S1. Both sides of every handshake now
       agree, and beats taken before the clear are discarded with the rest
       of the engine and resent from a tile boundary.
     - bench run ``reset_core`` (``rst_n`` at a random phase in
       mid-transfer, handshakes checked in every cycle of the reset)
     - covered
   * - R8
     - In shift the D-pin checks of the SDFH flops stayed enabled, so a
       1.08 ns functional path from group 1 to group 2 was timed in the 1 ns
       between their edges and failed.
     - serious
     - The SDFH Liberty keeps an unconditioned D check beside the checks
       conditioned on SE low, so setting ``scan_en`` to 1 does not remove it
       (-258 ps in run route-1). The shift SDC bounds the scan flops' D
       inputs, the clock-gate enables and the macro inputs by one shift
       period without a hold check. ``make check-shift-exceptions`` proves
       by constant propagation that every SE pin is 1 and every macro chip
       enable 0 in shift. The capture clocks are related.
     - sign-off timing in shift and capture at both corners, and
       ``make check-shift-exceptions`` (fails with ``scan_en`` low)
     - closed on run route-4 (signoff-4): shift and capture setup +934 ps,
       shift hold +8.1 ps and capture hold +5.2 ps at FF; route-3 left
       capture hold at -13.6 ps
   * - R9
     - A core reset after a failed MBIST cleared done and the fail flags,
       and a TAP read within the next 80 ns saw done with no failure.
     - minor
     - The TAP keeps its own copies, loaded on the synchronized rise of
       done (see also S2). The current RTL loads them when the synchronized
       count of finished runs changes, and a core reset keeps that count.
     - bench run ``mbist`` (planted macro fault, core reset, immediate
       status read)
     - covered
   * - R10
     - After 600 cycles of back-pressure about twelve targets took more than
       48 cycles while ``m_axis_tready`` was high.
     - minor
     - The bound holds when ``m_axis_tready`` has been high since the
       previous target's last beat and no list is waiting.
     - the condition of the RTL latency assertion
     - covered
   * - R11
     - With each rail's bumps on a 50 um grid, the southwest corner (VSS)
       dropped 7.8% and the northwest corner (VDD) 5.2% at 1.25 times the
       power, on a coarse M8 and M9 mesh.
     - serious
     - The M8 and M9 mesh covers the whole block and is sized for the
       corners. The IR script reports every corner, and the bump map is
       stated as an assumption.
     - sign-off power and IR checks, and ``make check-ir-shift`` and
       ``make check-ir-func``, with figures per corner
     - closed on run route-3: 2.35% (VDD, at macro L1) and 2.07% (VSS)
       at sign-off with the small SRAMs' own M5 straps; shift 1.01% and
       0.90% (route-2 gave 2.65% and 2.73% at macro L0)
   * - R12
     - Windows spread under their banks ran 4,320 band-load wires across one
       line, using 97% of the M4 and M6 tracks there.
     - serious
     - The three windows sit together beside the slots, and bank words are
       registered in the channels.
     - global-route congestion map of stage ``place``
     - covered, no overflow
   * - R13
     - With RVT cells the test multiplexer (45 to 56 ps) and ICGx1 (54 to
       86 ps) put the east stripe at 364 to 396 ps of insertion, over 350.
     - serious
     - LVT or SLVT multiplexer, clock gates and trunk buffers, trunk on M5,
       clocked collar registers in the logic band. Budget 307 ps.
     - ``make check-clock-tree``, per clock and group at the slow and fast
       corners on the extracted final layout
     - covered. Run route-6 (runs/route-6.rst), with the clock distribution
       of the Clocking section: clk at SS 334.5 ps of insertion and 54.5 ps of
       skew with the 5% derate, scan groups 314.7 to 331.7 ps; everything at
       FF passes.
   * - R14
     - The cell budget left out about 6,500 macro-input and 3,400 shift hold
       buffers and undercounted the aggregation flops.
     - minor
     - The budget gives about 59,500 placed cells. The measured counts are
       96,013 cells after synthesis and 125,307 instances after placement.
     - cell counts of run synth-1, the synthesis after the timing pipelining
       and stage ``place``
       in the specification's figures
     - covered
   * - S1
     - ``rst_n`` asserted asynchronously dropped ``s_axis_tready`` and
       ``m_axis_tvalid`` at any phase of the cycle, inside the partner's
       setup window. The partner's handshake register could go metastable
       or disagree with the engine, and the path from ``rst_n`` to the pins
       could not be timed against the port budget.
     - serious
     - Both edges of ``rst_n`` are synchronized. The pin registers are
       cleared synchronously one cycle ahead of the core logic and released
       one cycle after it.
     - bench runs ``reset_core`` (random phase, core reset sweep, reset
       in ``scan_mode`` with the synchronizer bypassed) and ``reset_both``
       (reset sweep around the start level), and the four-state reset
       simulation of ``make check-reset-rtl``
     - covered
   * - S2
     - With fail flags, a core reset after done rose but before the TAP
       loaded its copies cleared the flags, and the TAP copied done with no
       failure from a run that had found one.
     - serious
     - Pass flags, set only by a complete run without error, cleared at
       reset and kept through the next run. A cleared flag reads as a
       failure.
     - bench run ``mbist``
     - covered
   * - S3
     - The capture SDC gave the four scan clocks one ideal waveform at
       their pins. A cross-group capture path with less hold slack than the
       skew between the pins passed sign-off and would fail on the tester.
     - serious
     - Integration keeps the four scan clocks within 25 ps from pin to pin.
       The capture SDC models this as a source latency of 0 to 25 ps on
       each clock.
     - source latency of -25 ps and +25 ps in the capture SDC, and hold
       repair and sign-off in capture at the fast corner
     - covered: clean-7, capture hold +9.845 ps at FF in sign-off
   * - S4
     - ``scan_en`` is constant in the shift SDC and was timed nowhere. With
       edges 1 ns apart, a change between the groups' last shift edges, or
       a slow ``scan_en`` net, made some flops capture during shift or
       shift during capture.
     - serious
     - Every ``scan_en`` change lies in a gap of at least one 4 ns period
       without scan clock edges, and the capture SDC times ``scan_en`` to
       every load within it.
     - the shift SDC, the scan shift simulation of ``make scan-sim`` on the
       netlist of stage ``dft`` (two loads around one capture, with the
       ``scan_en`` changes), and the ``scan_en`` timing in the capture SDC
     - covered: clean-7, simulation passes, shift and capture setup
       +518.0 ps at SS and hold +12.003 ps (shift) and +9.845 ps (capture)
       at FF in sign-off
   * - S5
     - After a core reset with the TAP request still high, the request
       synchronizer could show a low that the TAP no longer held for its
       first cycles, so the core armed and then started MBIST in
       mid-traffic.
     - serious
     - The core ignores the synchronizer for 3 cycles after a core reset
       and then arms only on a low request.
     - bench run ``reset_core``, core reset with the TAP request held high
     - covered
   * - C1
     - The root delays that balanced the groups were sized on the clock-tree
       stage's single-width M5 wire estimate. Routed on the trunk rule, group
       3's 290 um trunk gains about 31 ps and group 0's 108 um trunk about
       6 ps, while the delay buffers gain nothing, so group 0 ends about
       29 ps later than group 3, near 354 ps of mean latency.
     - serious
     - Every trunk is as long as group 3's (290 um, three buffers 97 um
       apart), with the nearer groups' trunks running past their stripes
       and back, so the groups match wire for wire. Root delay buffers stay
       only for a gap over 10 ps.
     - group means of ``make check-clock-tree`` on the global routes and on
       the extracted final layout
     - covered: the groups' means within 5 ps at the clock-tree stage, no root delay needed; route-6 clk skew 54.5 ps
   * - C2
     - The budget of 302 ps gave the trunk 90 ps, below the three buffers'
       own 80 ps plus their wire, and had no line for the latest sink above
       its group's typical path (27.6 ps at the clock-tree stage). Recomputed,
       group 3's latest sink reads 340 to 352 ps.
     - serious
     - Trunk budget 100 ps, a 20 ps line for the latest sink, subtaps at the
       middles of their registers so that channel registers sit near their
       leaves, and one buffer in place of two on the SRAM clock pins.
       Budget 310 ps, recounted at the trunks' default width as 373 ps
       (specification, Clocking), so the extracted layout alone shows
       the limit met.
     - ``make check-clock-tree`` on the extracted final layout
     - covered: route-6 clk insertion 334.5 ps at SS with the derate
   * - C3
     - In capture the four scan clocks differ by up to 50 ps at the pins, so
       a path between two groups needs about 51 ps more hold than in
       mission mode, which the clock-tree stage's hold repair does not see.
     - moderate
     - None at the clock-tree stage. The ECO repairs hold in capture mode
       on the extracted layout (flow/eco_capture.tcl) and the touch-up again
       after its route.
     - sign-off hold in capture at FF
     - covered: route-6 capture hold at FF +6.4 ps after the ECO
   * - C4
     - A skew budget of 45 ps within a group plus 10 ps between the means
       is not a bound: one group's late tail and another's early tail add,
       up to 100 ps.
     - moderate
     - The ``clk`` budget adds both tails: 45 + 10 + 20 = 75 ps.
     - ``make check-clock-tree``
     - covered: route-6 clk skew 54.5 ps
   * - C5
     - Timed with the early derate on the earliest sink, the spread is about
       27 ps more than the late-against-late figure that the clock check
       measures.
     - minor
     - The plan defines skew as the spread of the late-derated arrivals, as
       the check measures it. Setup and hold include the early derate in
       sign-off.
     - sign-off setup and hold
     - covered: route-6 setup and hold pass in sign-off
   * - C6
     - Registers of a gate's small share (under eight in a subtap) joined the
       gate copy with the largest share, up to 161 um away, which gave about
       67 ps of pin slew and a slower gate.
     - minor
     - A small share joins the nearest copy of its gate.
     - clock-pin slew in sign-off at TT and the clock-tree stage's slew
       check at SS
     - covered: route-6 clock-pin slew 28.9 ps at TT, worst 33.9 ps at SS
   * - C7
     - The plan said that later stages do not change the tree, but the ECO
       still splits clock nets with slow pins, which can add a buffer level.
     - minor
     - The plan now says that the ECO changes the tree only where a pin is
       over 60 ps on the routed wires, and the run record counts such
       changes.
     - the ECO summary of each run
     - covered: route-6's ECO inserted no clock buffer
   * - C8
     - The figures table planned 307 ps and 80 ps while the budget summed to
       302 ps and the skew plan to 55 ps.
     - minor
     - One set of figures: 310 ps of insertion and 75 ps of skew, later
       373 ps once the trunks were counted at their default width.
     - the specification's figures table
     - fixed
   * - X1
     - Mission mode: a window read of A1 and a list read-back from L1 with
       ``scan_mode`` low. Every reader takes the wrapper's gated output, and
       the macro output has no other load. No fault found.
     - none
     - None needed. ``scan_mode`` and ``tap_trst_n`` are ports of ``nlm``.
     - bench runs on the patched RTL and gate simulation of the ECO netlist
       (sign-off of release 1.2)
     - covered: x-bounding-2 bench 16 of 16 and gatesim 24 of 24
   * - X2
     - MBIST mode: March C- with the all-1 background on C2 and L0 with
       ``scan_mode`` low. The data passes unchanged. No fault found.
     - none
     - None needed. MBIST now also reads through the gates.
     - ``make mbist-sim`` on the ECO netlist
     - covered: x-bounding-2 MBIST simulation, 23 cases
   * - X3
     - Capture with ``tap_trst_n`` high from power-up: ``tap.start_level``,
       outside the chains, stays unknown, and so does
       ``mbist.start_sync.stage1`` after a capture.
     - minor
     - The integration notes require ``tap_trst_n`` low through shift and
       capture. The read-data hold is also defined by it.
     - scan X check (``make scan-x``), which holds ``tap_trst_n`` low
     - covered: x-bounding-2 scan X check, 0 unknown
   * - X4
     - Capture after zeros, ones and random loads: macro writes, the reset
       bypass, clock-gate latches and the collar compare leave no other
       unknown source. No fault found.
     - none
     - None needed.
     - scan X check on the ECO netlist, three loads
     - covered: x-bounding-2 scan X check, 0 unknown after each load
   * - X5
     - A mission read is issued and ``scan_mode`` rises before the next
       edge. The gate is combinational on static controls, and shift
       overwrites every chain flop. No fault found.
     - none
     - None needed.
     - none
     - reasoned
   * - X6
     - Leaving scan test without a reset: the last pattern can leave done and
       every pass flag high, and once ``tap_tck`` runs the TAP copies them, so
       MBIST_STATUS reads a pass without a run (``13'h0FFF``, the value of a
       clean run). The copy needs a rise at the TAP's done synchronizer after
       the release, which has no reset, so two ``tap_tck`` edges with
       ``tap_trst_n`` still low hide the hazard. This predates the ECO.
     - minor
     - The integration notes give the exit: ``rst_n`` low before
       ``scan_mode`` falls, at least 4 ``clk`` cycles of it after the fall,
       then the release of ``tap_trst_n``. In the current RTL ``tap_trst_n``, with
       ``clk`` running, clears the core's count of finished runs, so the TAP
       loads no stale result in either case.
     - ``make scan-exit`` on the RTL and the final netlist, each with the
       sequence and without the core reset (reset value read in both);
       ``make scan-exit-bad`` fails without the reset
     - covered: RTL in CI; the final netlist in ``make signoff``
   * - X7
     - Read-path timing: the worst read path had 788 ps of setup slack at SS,
       and an AND2 adds about 37 ps with the derate. No fault found.
     - none
     - None needed.
     - ``eco/x_bounding/read_paths.tcl`` and sign-off timing on the ECO
       layout
     - covered: x-bounding-2 read paths +733.3 ps setup, +140.1 ps hold; slack 84 of 84
   * - X8
     - Each AND2x2 now drives the whole old read-data net, up to about 84 um
       of wire, and the ``read_hold_n`` tree spans the macro row.
     - minor
     - Leaves of ``BUFx4`` serve up to 32 gates. Slew, capacitance and
       fanout are judged on the ECO layout.
     - sign-off electrical on the ECO layout
     - covered: x-bounding-2 electrical 25 of 25 (x-bounding-1 failed at 325 ps)
   * - X9
     - Both equivalence checks hold ``scan_mode`` at 0, so a gate whose hold
       input is tied high or left open passes them while capture still takes
       an unknown value.
     - serious
     - A structural check traces every read-data pin to one AND gate held by
       ``~scan_mode | tap_trst_n``, and the scan X check simulates capture
       on the ECO netlist.
     - ``make check-gates`` (fails on release 1.1's layout) and
       ``make scan-x`` (fails on release 1.1's netlist and on a copy with one
       gate held open)
     - covered: both checks fail on their bad inputs and pass on x-bounding-2
   * - X10
     - The plan called the read-data multiplexer of ``weight.readback_data``
       testable, but both of its data inputs are zero in capture, so its
       select is not.
     - minor
     - The list of untestable faults names the select and its cone.
     - the specification's list
     - fixed
   * - X11
     - A stuck-at-1 on a leaf of the hold tree opens 32 gates in capture and
       no pattern can see it. The list left out the hold logic.
     - minor
     - The list names the inverter, the OR gate, the tree and the B inputs,
       and MBIST as the test of their stuck-at-0.
     - the specification's list
     - fixed
   * - X12
     - Setup is repaired before routing, and hold buffers added after
       extraction could stay unrouted and untimed.
     - minor
     - The touch-up routes its changed nets, the final stage extracts the
       finished layout, and sign-off times it in every mode at both corners.
     - sign-off timing on the ECO layout
     - covered: x-bounding-2 slack 84 of 84 on the final extraction
   * - X13
     - A resize would count against the frozen placement, and a gate could
       land far from its pin in a crowded channel.
     - minor
     - Only Vt swaps may resize, which keep place and pins. The gate check
       fails a gate more than 10 um from its pin.
     - ``[frozen]`` check and ``make check-gates``
     - covered: x-bounding-2 frozen 6 of 6, no cell resized or moved, gates within 4.5 um
   * - X14
     - A hold on ``scan_mode`` alone: the ``reset_core`` runs of the locked
       testbench send a tile with ``scan_mode`` high and the scan clocks
       following ``clk``, and got wrong output blocks (run x-bounding-1).
     - serious
     - The hold is ``scan_mode`` high with ``tap_trst_n`` low, the tester's
       drive in scan test, so the engine still works with the TAP out of
       reset.
     - bench runs ``reset_core`` on the patched RTL and the ECO netlist
     - covered: x-bounding-2 bench and gatesim
   * - V1
     - Spare spacing against setup at SS. The plan costed the spare at a
       10 ps input slew, but 24 um of wire from an x1 driver gives it about
       80 ps, and a fix through a spare at 24 um then costs 104 ps
       (``NAND2x1``) to 119 ps (``XOR2x2``) with the derate, not 90 ps.
     - serious
     - The specification now costs the whole fix with the slew that the
       wire gives (``scripts/spare_spacing.py``), sets the margin that a fix
       can expect at 130 ps (95% of endpoints) and keeps 24 um, and notes
       that a weaker driver needs a nearer or a stronger spare.
     - the specification's cost table, from ``scripts/spare_spacing.py``
     - fixed
   * - V2
     - Nodes inside the macro row and the 84 um deep channels: a channel
       without clusters would leave its cells about 100 um from a spare.
     - serious
     - The cluster search moves a node up to half a pitch, which brings the
       nodes beside the five channels into them. The check reports the
       worst distance of each type and the clusters by region.
     - ``make check-spares`` on the placed database in CI and on the final
       layout
     - covered: spares-1 placement, 191 clusters, worst 16.42 um
       (``XOR2x2``), 44 clusters in the northern regions
   * - V3
     - A cluster next to a macro's pin edge takes sites and M1 and M2 tracks
       where the pin wires and hold buffers escape, and a spare in a clock
       path would break the SLVT clock and the matched trunks.
     - minor
     - The 2 um clearance stays, since 4 um would leave no cluster in a
       10 um channel. The mouths and the trunk band stay free. The
       metal-only ECO procedure forbids spares in a clock path.
     - routing and hold on the final layout
     - covered: clean-5, 0 router violations, sign-off drc passed, hold
       +5.7 ps at FF (capture) and +11.6 ps (other modes)
   * - V4
     - Leakage, IR drop and rails of 2,292 spare cells with tied inputs.
     - note
     - At most 30 nW a cluster at SS, 5.7 uW in all, 0.5 points of
       utilization. Each cluster row takes its row's orientation, so the
       rails match.
     - placement and grid checks of sign-off
     - covered: clean-5, sign-off placement and grid passed, IR drop 1.94%
       as in release 1.2, leakage 2.520 mW (release 1.2: 2.522 mW)
   * - V5
     - Equivalence, structure and timing with 191 spare flops whose D and
       ``CLK`` are tied low and whose ``QN`` is open, and gates with open
       outputs.
     - serious
     - None needed in the configuration: the spares drive nothing, and the
       checks leave dead logic out. Their stuck-at faults are untestable
       and must be left out of the fault count (integration notes, Scan).
     - equivalence and structure on a database with the clusters, the early
       sign-off of CI, and sign-off
     - covered: equivalence passed on a scan database with the clusters
       (51 s), structure raised no spare item, early sign-off constrained 33
       of 33 (spares-1); sign-off equiv, structure and rtl passed in
       clean-5
   * - V6
     - Spare flops in the flow's own scripts: a swap into scan flops, a
       chain, or a clock pin hung on the tree.
     - minor
     - The scan swap runs before the spares exist, stitching takes only
       flops with a scan input, and the tree takes its sinks from the clock
       nets. The check runs on the final layout, after every stage.
     - ``make check-spares`` on the final layout, the scan-chain description
     - covered: clean-5, check-spares passed on the final layout (191
       clusters, no rule broken), and the scan-chain description holds
       16,889 scan flops in its chains and lists the 191 spare flops as
       excluded
   * - V7
     - A ``[frozen]`` exception of ``spare_*`` would also pass spares that
       the fix did not mean to touch, and a used spare flop is not in a
       chain and so is an unknown source in capture.
     - serious
     - The metal-only ECO procedure now names the used spares one by one in
       the exception and asks for the scan X check after a spare flop is
       used.
     - integration notes, Metal-only ECO
     - fixed
   * - V8
     - Exit order: once ``scan_mode`` falls, the core reset comes from the
       reset synchronizer, which no chain reaches, so with ``rst_n`` high at
       the fall the core runs from the last capture for a few cycles (a false
       stream beat, a loader write, an MBIST start). A reset with ``clk``
       stopped does nothing.
     - serious
     - The integration notes now drive ``rst_n`` low while ``scan_mode`` is
       still high and keep it low for at least 4 ``clk`` cycles after the
       fall, with ``clk`` running, before ``tap_trst_n`` is released. Case
       V10 later found that the low ``rst_n`` needs scan-clock pulses before
       the fall, and step 1 of the notes now gives them.
     - ``make scan-exit``: the sequence part follows the order above without
       the pulses and the ``tap_tck`` cycles; the stale and random parts
       follow every step of the notes
     - covered: RTL in CI; final netlist in clean-5 (sequence part)
   * - V9
     - The TAP's done and error synchronizers have no reset. With
       ``tap_tck`` stopped through the test, a stale first stage at the
       release of ``tap_trst_n`` makes a late rise, and MBIST_STATUS reads
       done with the cleared pass flags, not its reset value.
     - minor
     - Both stages of the done synchronizer are cleared by ``tap_trst_n``,
       so no stale value gives a rise. The error synchronizer feeds bit 12
       alone and is refreshed by every ``tap_tck`` edge. In the current RTL
       ``tap_trst_n`` clears the count synchronizers, the seen count and the
       core's count alike.
     - ``make scan-exit``, stale part: ``tap_tck`` stopped from power-up
       with the error stages at 1 and 0, set by two ``tap_tck`` pulses at
       their forced inputs, then the notes' exit, with and without two
       ``tap_tck`` cycles ahead of the release. MBIST_STATUS reads its
       reset value ``0000`` in both. ``make scan-exit-bad`` fails the exit
       without the core reset and without the reset pulses.
     - covered: RTL in CI
   * - V10
     - The exit simulation sets only done and the pass flags; a capture
       leaves every chain flop arbitrary, and macro contents survive the
       exit, so MBIST's cleared macros no longer hold after scan test.
     - minor
     - The random part loads random bits with seed 1056 into all 16,889
       chain flops of the netlist (8,457 ones), with the 12 flags at 1,
       captures and takes the notes' exit with the stale stages of case V9.
       The RTL has no chains, so there the MBIST registers and collars take
       the random bits. The part found that a low ``rst_n`` with the scan
       clocks stopped resets nothing, and the core ran 3 ``clk`` edges from
       the capture after ``scan_mode`` fell (2 in the stale part). The
       notes' step 1 now pulses the scan clocks three times with ``rst_n``
       low, and no edge then runs out of reset. The flags and MBIST_STATUS
       read their reset values.
     - ``make scan-exit``, random part; ``make scan-exit-bad`` fails it
       without the core reset, without the ``tap_tck`` cycles and without
       the reset pulses (3 edges out of reset)
     - covered: RTL in CI; pre-layout netlist of run spares-1 (449 s, no
       flop off the pattern after the load); final netlist of run clean-5
       (437 s); open:
       one seed only, and the macro contents and a tile after the exit are
       not simulated
   * - V11
     - Giving recovered cells their size back loads their drivers more and
       speeds their paths, which can cost setup or hold elsewhere.
     - minor
     - The earlier cell is restored exactly, and repair of slew, setup and
       hold follows on the global routes, with legalization and a new
       global route after it.
     - the global-route stage's summary
     - covered: spares-1, 215 cells restored, 3 pins over 288 ps left, 2
       buffers from repair (clean-3: 362)
   * - V12
     - A BUFx2 in front of a D pin for capture hold adds about 30 ps at SS,
       and mission setup is not timed in that session.
     - serious
     - The global-route stage records the mission setup slack of every
       endpoint, and the route stage buffers a pin only where it is 45 ps or
       more; the others are listed.
     - the route stage's summary
     - covered: spares-1 route session before detailed routing, 0 pins
       under the margin after repair, none held back
   * - V13
     - The hold in the RTL: synthesis could merge the gates into the logic
       or give the collar and the function separate copies, and equivalence
       with ``scan_mode`` at 0 cannot see an open gate.
     - serious
     - Synthesis keeps one ``AND2x2`` a read bit, whose output
       ``\A2.rdata[57]`` and the like both readers take, and its netlist is
       release 1.2's reference synthesis byte for byte. The scan X check
       runs on the final netlist, and fails on a copy with the hold open.
     - ``make scan-x`` and ``make scan-x-bad``
     - covered: clean-5, 0 unknown flops after zeros, ones and random
       bits, and 748, 1,596 and 2,260 with the hold opened
   * - V14
     - Read-path timing and the reset bypass with the TAP out of reset and
       ``scan_mode`` high.
     - note
     - An ``AND2x2`` takes about 35 ps against at least 733 ps of read-path
       setup slack. The locked testbench's ``reset_core`` runs cover the
       bypass on the RTL.
     - bench in CI, gatesim at sign-off
     - covered: bench on the release 1.3 RTL; gatesim passed in clean-5
       (24 items)
   * - K1
     - The budget's margin (328 ps against 350 ps and the 335 ps goal) rests
       on one trial's model figures, while the figures table and Measured
       figures still gave release 1.3's 373 ps budget, and the 335 ps goal
       appeared nowhere else.
     - serious
     - Budget, figures table and Measured figures give the one budget of
       328 ps, the goal is stated as release 1.4's, and the margins are
       called predictions until the new tree is extracted.
     - ``make check-clock-tree`` on the final layout
     - missed: clean-7, ``clk`` insertion 336.4 ps at SS with the derate,
       8.4 ps over the budget of 328 ps and 1.4 ps over the goal of 335 ps
       (limit 350 ps met). The latest sink is in group 2, which ended
       17.4 ps above the ECO balancing's prediction (K4).
   * - K2
     - The 15 ps allowance came from a group that extracted faster than the
       model, the wrong side for a late budget, and from the run that the
       model was fitted to.
     - minor
     - The allowance covers clean-5's latest sink, 10.8 ps later on the
       extraction than on the model, and is checked on a run that the fit
       did not use.
     - ``make check-clock-tree-cts`` and ``make check-clock-tree`` on
       clean-7, a run that the fit did not use
     - covered: clean-7, latest sink 336.4 ps on the final layout against
       324.2 ps on the model, 12.2 ps later, within the 15 ps allowance;
       group 2's mean read 20.8 ps later, after the ECO's swaps (K4)
   * - K3
     - The SRAM clock pins have no line in the budget.
     - minor
     - The SRAM pin passes the subtap and one buffer, 61 ps of gate and leaf
       less than a register, and the check reports the latest macro clock
       pin (clean-5: ``A0.macro/clk`` at 320.4 ps, 28.7 ps before the latest
       sink).
     - ``make check-clock-tree``
     - covered: clean-7, ``A2.macro/clk`` at 311.5 ps, 24.9 ps before the
       latest sink
   * - K4
     - "Balancing never raises the latest sink" holds on the model only: a
       group delayed on the model can come out later on the extraction.
     - minor
     - Reworded. The allowance must cover every group, and the ECO's
       balancing works on the extracted wires.
     - ``make check-clock-tree`` on the final layout
     - missed: clean-7, group 2, delayed by two of the ECO's swaps, ended
       17.4 ps above the balancing's prediction (340.0 ps in the final
       stage's summary against 322.6 ps) and holds the latest sink at
       336.4 ps. The
       wire from ``clock_root2``, swapped to ``BUFx6f``, to its taps reads
       18.1 ps on the final layout against 7.4 ps before the ECO, with the
       slew at the taps 76 ps against 37 ps.
   * - K5
     - In capture mode a group that balancing delays by 26.5 ps turns a
       crossing from an untouched group from -25 ps to +1.5 ps of clock
       difference, and a swap that moves a group earlier would widen a gap.
     - serious
     - A change that moves a group earlier is never taken. The ECO balances
       before its capture-mode hold repair, on the extracted wires, and the
       route stage reports the capture-mode hold endpoints by launch and
       capture group.
     - ``reports/route_hold_crossings.rpt``, capture hold at sign-off
     - covered: clean-7, 2,568 capture-mode endpoints under 10 ps before the
       route stage's repair, all between groups and none within a group.
       Each of the ECO's four swaps added delay (2.5 to 8.1 ps). Sign-off
       capture hold +9.845 ps at FF.
   * - K6
     - Shift with the 1 ns offsets: the largest change moves a group by
       26.5 ps against 1,000 ps, and chains stay inside a group.
     - note
     - None needed.
     - shift sign-off and ``make scan-sim``
     - covered: clean-7, shift setup +518.0 ps at SS and hold +12.003 ps at
       FF in sign-off, scan shift simulation of 51,482 bits with 0 unknown
   * - K7
     - The section bounds nothing at FF, where a balance made with cell
       delay at SS against a wire mismatch leaves part of it.
     - minor
     - Measured figures give each group's mean and the skew at FF from the
       clock check's FF sessions.
     - ``make check-clock-tree`` at FF
     - covered: clean-7, ``clk`` 239.1 ps and 53.0 ps of skew at FF, scan
       groups 214.1 to 236.6 ps and 22.4 to 41.7 ps of skew; open: the
       groups' means at FF, not measured in clean-7
   * - K8
     - The levels table gave the subtap as a ``BUFx16f`` split above eight
       loads, the text a ``BUFx24`` above six loads, split above twelve.
     - minor
     - The table follows the stage (``BUFx24`` above six, split above
       twelve).
     - ``flow/cts.tcl``
     - covered
   * - K9
     - "The groups match wire for wire" and "about 10 ps between the means":
       clean-5's trunk stages of equal length extracted at 7.0 to 14.6 fF,
       11.2 to 18.5 ps of wire, and its groups differed by 21.5 ps before
       the root delay buffer.
     - serious
     - The trunks match in length and resistance only. The ECO balances the
       groups on the extracted wires to a 5 ps tolerance, and the skew
       budget allows 10 ps.
     - ``reports/eco_balance.rpt``, ``make check-clock-tree``
     - missed: clean-7, the ECO's four swaps predicted the means within
       5.1 ps, but the final stage's summary gives them 19.5 ps apart against
       the budget's 10 ps, because group 2 ended 17.4 ps above its
       prediction (K4).
   * - K10
     - With one delay buffer in the early group and only swaps left, two
       groups can stay 24 ps apart, and 45 + 24.4 + 20 = 89.4 ps exceeds the
       80 ps skew limit. The latest group was never sped up.
     - serious
     - Where the spread stays over the tolerance, the ECO swaps the latest
       group's root or last trunk buffer to the drive that speeds it up
       most without passing the next group. The spread left is reported.
     - ``reports/eco_balance.rpt``, ``make check-clock-tree``
     - covered: clean-7, ``clk`` skew 61.3 ps at SS against the 80 ps limit
       with the means 19.5 ps apart (K9). The ECO reported 5.1 ps of spread
       left, and the latest group took no swap. The skew misses release
       1.4's goal of 60 ps by 1.3 ps, through group 2.
   * - K11
     - A delay buffer that the ECO puts in without a trial leaves the trunk
       net that ends on it without parasitics during the ECO's repairs,
       17 ps of wire on the model.
     - minor
     - Measured on clean-5's routed layout: after the insertion the resizer
       times that net with the clock wire model (12.54 fF against 8.58 fF
       extracted), so the ECO's repairs see the group a few ps late. The
       touch-up's extraction times it from its wires.
     - ``reports/eco_balance.rpt``, touch-up round figures
     - covered on clean-5's routed layout; open: not measured in clean-7,
       whose balancing made swaps only and put in no delay buffer
   * - K12
     - The leaf argument was wrong: the model's lower resistance and lower
       capacitance both make a leaf faster, by 2.7 ps at 10 um and 5.4 ps at
       20 um.
     - minor
     - The text gives the leaf error and lets the fit and the allowance take
       it.
     - ``make check-clock-tree-cts`` against the extraction
     - covered: clean-5; clean-7, groups 0, 1 and 3 within 6.8 ps of the
       model on the final layout, group 2 20.8 ps later after two of the
       ECO's swaps
   * - K13
     - "19 to 42 ps before calibration" named no comparison; the stage's own
       summary differs from the extraction by 45 to 68 ps.
     - minor
     - The text names the comparison: the clock check on clean-5's
       clock-tree database against the extracted final layout. The stage's
       summary counts the port's driving cell as well.
     - ``make check-clock-tree-cts``
     - covered: clean-5
   * - K14
     - Wording and figures without runs: group 0 "behind" where it was
       earlier, a far corner of 290 um where the root is, a planning cell
       count, and swap and cell figures that named no run.
     - minor
     - Corrected, with balance-1 and clean-5 named.
     - the specification
     - covered
