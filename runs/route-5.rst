ECO passes on route-4's routed layout (route-5a, route-5)
=========================================================

Both runs start from route-4's routed database: synthesis, floorplan, grid,
scan, placement, DFT, clock trees, global and detailed routing have the same
inputs and scripts as in route-4 (runs/route-4.rst), and make reused them.
Only the ECO stage, fill and GDS ran again, with the ECO of the commits
named below, on 8 threads.

Cause of route-4's open nets
----------------------------

The ten nets that sign-off found open on route-4 (net13807, net13812,
_038699_, net30072, _047748_, ...) all sit on cells whose master and place
did not change but whose pins did: setup repair swaps commutative inputs
(``_153854_`` AOI22x1 had B1 = _086919_ and B2 = net13807 on the routed
layout, and B1 = net13807 and B2 = _086919_ after the ECO; ``_153848_``,
``_095996_``, ``_104109_`` and ``_104115_`` likewise). The ECO rerouted only
the nets of added, resized or moved cells, so these nets kept their wires to
the old pins. The ECO now records every net's pins before any change and
reroutes each net whose pins differ (flow/eco_nets.tcl, commit 1a92d8b).

route-5a (flow of commit 1a92d8b)
--------------------------------

Changes against route-4:

- nets with changed pins are rerouted (above);
- clock pins over 60 ps of slew at the slow corner get a buffer for each
  cluster of them (flow/clock_slew.tcl): route-4 had 37 pins over 60 ps at
  TT on four nets (clock_split5, 30 registers over 133 um; a register on the
  level-2 net clknet_2_0_0_test_clock0_regs; two gated leaves);
- each scan_out port is gated with scan_mode by an AND2 (flow/scan_out_gate.tcl),
  so that it is low outside scan mode, as the RTL drives it. In route-5a the
  gate replaced the port's buffer and scan_mode reached the 16 gates on one
  net.

.. code-block:: text

   routed layout extracted, mission mode (as in route-4)
   slow setup WNS -46.7 ps, TNS -143.3 ps; hold WNS 23.3 ps; fast hold 4.8 ps
   scan outputs: 16 gated with scan_mode
   clock pins: worst slew 115.9 ps at SS; 4 nets with pins over 60 ps;
               14 cluster buffers below the drivers
   slew: 14 pins over 288 ps, 3 drivers sized up, 0 left
   capture mode before its ECO: slow hold 19.0 ps, fast hold -19.0 ps;
               794 cells added, 70 resized, 16 removed in all
   mission mode after it: slow setup -43.5 ps, fast hold 9.7 ps
   second setup pass: +5.6 ps; 1,745 nets to route again
   ECO routing: attempt 1 stopped on DRT-1231
                (mbist.bank[0].collar.word[27]_reg/SE, as in route-4);
                attempt 2 with that net unrouted too: 0 violations;
                2,295 s for both
   stage final (flow estimate): 149,407 cells, 144,213 fill, cell area
               19,801.4 um2, utilization 64.8%; slow setup 4.5 ps, fast hold 4.4 ps

Sign-off signoff-5a (``signoff run signoff/nlm.toml -j 10 --record``, on
route-5a's final database):

.. code-block:: text

   SIGNOFF FAIL nlm (not signed off): 23 passed; failed: routing, lvs,
   parasitics, clocks, electrical
   routing, lvs, parasitics, clocks: every item passes (0 of 142,101 nets
         open, clock-pin slew at TT 49.8 ps against 60, port skew 33.5 ps
         against 58.8); each fails only on its pending row from route-4
   FAIL  electrical: slew 385.9 ps at SS against 320 on the B inputs of 8
         scan-output gates (scan_mode on one net along the scan ports), and
         port_buffers: 16 scan_out ports meet logic with no buffer
   slack: setup func SS +2.6 ps (m_axis_tready to out.pin_data[38]),
          hold +4.4 ps (FF, shift path front.lane_a[2].lane.folded[45] to
          folded[3]), every mode and corner passes
   rtl: passes with scan_out gated (compared with scan_mode = 0)
   ir: VDD 2.35%, VSS 2.06%; power 71.93 mW

Own scripts on route-5a's final layout:

.. code-block:: text

   check-reset-netlist     PASS  no control output or register unknown
                                 after reset (route-4: scan_out unknown)
   check-reset-rtl         PASS
   scan-sim                PASS  50,301 bits through every chain
   check-ir-shift          PASS  VDD 1.02%, VSS 0.90%
   check-slvt              PASS  0.00% of 141,687 instances
   check-start-chains      PASS  52.83%, 16 chains of 1,055 to 1,056 flops
   check-clock-tree        FAIL  see below

The scan-chain description script stopped at the new gates (16 chains
without an end) and now traces through an AND2 whose other input carries
scan_mode (commit 481bd10).

Correction of the own clock-tree figures
----------------------------------------

The own clock-tree script timed the clocks straight from an extraction in
its own session. On route-5a's final layout the latest clk sink read
372.6 ps at SS that way, and 447.1 ps from the same extraction written to a
SPEF and read back, which is how the flow and sign-off read parasitics
(on route-4's layout, with sign-off's extraction signoff-4 and the 5%
derate, the same sink read 468.5 ps). The script now
times from the file (commit 821d1da). Its earlier figures (route-3 342.1 ps,
route-4 372.4 ps) were low by about 75 to 100 ps. With the correction, on
route-5a:

.. code-block:: text

   clk SS        insertion 489.8 ps (350)  skew 102.2 ps (80)   FAIL
   clk FF        insertion 299.7 ps        skew 70.1 ps         PASS
   scan groups SS insertion 434.3 to 487.2 ps (350)             FAIL
                 skew 49.1 to 65.5 ps                           PASS
   scan groups FF insertion 268.2 to 297.6, skew 34.2 to 49.3   PASS

About 150 ps of group 0's path is the eight balance buffers that the clock
stage puts behind its test clock mux, and about 130 ps of group 3's is the
trunk from the southwest clock entry to the east stripe. Meeting 350 ps at
SS needs a new tree plan (a faster trunk, the muxes' balance reconsidered),
and with it a new pass from the clock-tree stage.

route-5 (flow of commit 9341702)
--------------------------------

Changes against route-5a:

- each scan-output gate drives the port's buffer, which stays at the port,
  and scan_mode reaches the gates through a chain of four buffers, one for
  each four gates;
- on a leaf net, the clusters of clock pins other than the one nearest the
  driver get copies of the driver, fed from the driver's input net, so that
  their pins keep their depth in the tree (route-5a put a buffer below the
  leaf);
- the layout is recorded before any ECO change;
- a touch-up stage follows the ECO (flow/eco_touchup.tcl, commit
  9341702): the ECO's routed layout is extracted, hold is repaired in mission and then capture mode
  where it is under 2 ps, and the changed nets are routed in the touch-up's
  own build folder.

.. code-block:: text

   mission-mode ECO: scan outputs gated; 4 clock nets with pins over 60 ps
               at SS (worst 115.9 ps): clock_split5 and
               clknet_leaf_0_test_clock1_regs in 5 clusters each, 4 copies
               of the driver each; 2 nets with a buffer below the driver;
               14 pins over 288 ps of slew, 3 drivers sized up, 0 left
   capture mode before its ECO: fast hold -39.5 ps; 874 cells added and
               70 resized in all
   mission mode after it: slow setup -43.5 ps, fast hold 3.1 ps
   second setup pass: +5.6 ps; 1,888 nets to route again
   ECO routing: attempt 1 stopped on DRT-1231 at the same pin as in route-4
               and route-5a; attempt 2: 0 violations; 2,397 s for both

Sign-off signoff-5b ran on this layout before the touch-up stage existed
(``--record``, ECO of commit cfe14d5, no touch-up yet):

.. code-block:: text

   SIGNOFF FAIL nlm (not signed off): 27 passed; failed: slack
   FAIL  slack: hold at FF -2.75 ps in func, shift and mbist (3 endpoints,
         shift path front.lane_a[2].lane.folded[45] to folded[3]) and
         -6.6 ps in capture (27 endpoints, loader.fifo_data[1][83] to
         A1.macro/wd_in[83]); setup func SS +5.8 ps
   PASS  lvs, routing, parasitics (0 open nets), electrical (slews and port
         buffers), clocks (clock-pin slew at TT 49.8 ps against 60, port
         skew 33.1 ps against 58.8), drc, rtl, ir (2.35%, 2.06%) and the rest

The ECO had read +3.1 ps of fast hold in mission mode on its estimates; the
copies of clock_split5's driver load a parent net of group 0's tree whose
extraction did not know them. The touch-up on the extracted layout:

.. code-block:: text

   func mode:    fast hold -2.7 ps before, +5.4 ps after; slow setup 5.7 ps
   capture mode: fast hold -6.7 ps before, +5.0 ps after
   166 nets routed again: 1 attempt, 0 violations, 1,491 s
   stage final (flow estimate): 149,586 cells, 144,161 fill, cell area
               19,813.9 um2, utilization 64.8%; slow setup 5.8 ps,
               fast hold 5.4 ps; router violations 0 in both routings

Sign-off signoff-5 (one full ``signoff run signoff/nlm.toml -j 10 --record``
on route-5's final database, about 2,200 s)
------------------------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS nlm: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   slack: setup func SS +5.8 ps (weight.issue_pair[1] to weight.s0_x[1][0]);
          hold func FF +5.8 ps, shift FF +5.8 ps, capture FF +3.4 ps
          (front.window.frame[0].pair[2].odd_row[50] to
          front.lane_a[3].lane.folded[30]), SS hold +21.7 ps
   clocks: clock-pin slew at TT 49.8 ps (60), 0 of 16,968 pins over;
           port skew of clk at SS 33.1 ps (58.8)
   routing, lvs: 0 of 142,278 signal nets open, 0 violations, 0 shorts
   electrical: worst slew 288 ps at SS (320); every port has its buffer
   ir: VDD 2.35% at macro L1, VSS 2.06% at macro L0 (2.4%); power 71.92 mW
   drc: pass; the deck ran on 114 of the die's 567 windows, and the markers
        in the 18 rules that stock blocks also break are not judged
   rtl: every item passes; its notes: compared with scan_mode = 0, scan_out
        not compared, 27 of 52,698 compare points rest on random cycles
   figures written to runs/signoff.csv: setup_slack_ns=0.005774
        hold_slack_ns=0.003427 cell_area_um2=19589 power_mw=71.922
        wire_length_um=9.7812e+05

Own scripts on route-5 (run from make on the final layout)
----------------------------------------------------------

.. code-block:: text

   check-reset-rtl         PASS
   check-reset-netlist     PASS  no control output or register unknown
   check-clock-tree        FAIL  clk SS: insertion 480.3 ps at B1.macro/clk
                                 (350), skew 92.9 ps (80); clk FF 301.5 ps
                                 and 71.6 ps pass; scan groups at SS:
                                 insertion 434.0 to 477.7 ps (fail), skew
                                 39.8 to 57.5 ps (pass); at FF 269.4 to
                                 299.4 ps and 35.4 to 53.5 ps (pass)
   check-slvt              PASS  0.00% of 141,866 instances
   check-start-chains      PASS  52.83%, 16 chains of 1,055 to 1,056 flops
   scan-sim                PASS  50,301 bits checked through every chain
   check-ir-shift          PASS  VDD 1.02%, VSS 0.90% (3%)
   check-ir-func           maps  VDD 2.22%, VSS 1.91% (the limit is judged by
                                 the sign-off ir check)
   check-shift-exceptions  PASS  16,889 SE pins and 126 clock-gate SE pins at
                                 1, 11 macro chip enables at 0

The scan-chain description (doc/scan_chains.txt) regenerated from route-5's
final database is unchanged. runs/images/route5_layout.png is the final
routed layout (``make final-image``); the IR maps are
runs/images/route5_ir_func_VDD.png, route5_ir_func_VSS.png,
route5_ir_shift_VDD.png and route5_ir_shift_VSS.png.

``make handoff`` ran on route-5's final database: GDS, LEF, Liberty at SS
and at FF (each written in a session of its own), netlist, SPEF of both
corners, the SDC of every mode and the scan-chain description, in
build/flow/handoff. The sign-off command and the own scripts ran side by side
from their own make targets, not as one ``make signoff``.

Open after route-5
------------------

- Clock insertion delay at SS, 480.3 ps for clk against 350, and clk skew
  92.9 ps against 80 (signoff/pending). This needs a new tree plan: about
  150 ps of group 0's path are the balance buffers behind its test clock
  mux and about 130 ps of group 3's the trunk from the southwest entry.
- The ECO route stops once on DRT-1231 at
  mbist.bank[0].collar.word[27]_reg/SE in every pass and runs again.
