Release 1.3 judged at placement and global route (spares-1)
============================================================

The changes of release 1.3 through placement, the clock tree and the global
routes, with THREADS=14, before the clean run: the read-data hold in the
RTL, 191 clusters of spare cells fixed ahead of placement, the power
recovery that gives resized cells back their size where they break the slew
margin, and the capture-mode D-pin buffers of the route stage. It ran in a
development clone from commit 4032b35 onwards; the stages before the clock
tree ran at that commit, and the global-route stage at the scripts of commit
1c4b168. Release 1.1's clean run clean-3 gives the figures before.

Synthesis of the new RTL is byte for byte the reference synthesis of release
1.2 (SHA-256 3c3c94acc452f88a...), 97,755 cells in Yosys's count and 97,744
in sign-off's, against 96,106 for release 1.1. The outline is release 1.2's
(die 260.82 x 200.64 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-3 (release 1.1)
     - spares-1
   * - placement: instances
     - 102,487
     - 106,036, 2,292 of them spare cells
   * - placement: cell area
     - 15,014.5 um2
     - 15,388.5 um2, 245 um2 of it spares
   * - placement: setup at SS
     - +31.7 ps
     - +33.5 ps
   * - placement: global-route usage, overflow
     - 20.98%, none
     - 21.38%, none
   * - clock tree: setup at SS, hold at FF
     - +10.0 ps, +4.2 ps
     - +9.5 ps, -2.6 ps
   * - global routes before repair: setup at SS
     - -30.1 ps
     - -31.1 ps
   * - power recovery: nets over 288 ps of slew after it
     - 217 (count of repair)
     - 210 (8,971 pins)
   * - cells given back their size, buffers added by repair after it
     - none, 362 in 211 nets
     - 209, 4
   * - global routes after repair: setup at SS, hold at FF
     - +9.8 ps, +10.0 ps
     - +15.0 ps, +10.0 ps
   * - global routes after repair: instances, cell area
     - 108,049, 15,723.0 um2
     - 111,385, 16,004.8 um2
   * - global-route usage, overflow
     - 22.69% (route stage), none
     - 22.92%, none

Spares: 191 clusters, 30 of the 221 grid nodes inside a macro without room.
``scripts/check_spares.tcl`` on the placed database gave 96,013 placed
standard cells, each of the twelve types 191 times, every rule met, and a
worst distance of 15.93 to 16.42 um against 24 um (``XOR2x2`` worst). With
the cluster nearest the middle of the logic and its four neighbours removed
(``make check-spares-bad``) it failed on the count and on every type (worst
29.16 to 29.92 um, 256 to 277 cells beyond the limit). With one cluster
removed it failed on the count alone, since every cell then still lies
within a pitch of the next clusters.

The first global-route stage stopped after hold repair, at the end of the
incremental routing session, with ``[ERROR GRT-0229] Vertical edge usage
exceeds the maximum allowed. (434, 256) usage=65535 limit=3400``, a usage
below zero, on an edge beside the subtap ``clock_subtap3_14``, whose input is
one of the 36 trunk nets with the double-spacing rule. A copy of the stage
that closed and reopened the incremental session after the power recovery
passed that point and stopped the same way after hold repair, so the
recovery's resizing was not the cause. Without the trunks' rule during global
routing the stage completed, and the route stage now gives the rule back and
routes globally once more before detailed routing.

Hold repair in mission mode went round for about 1,400 iterations on
``L0.macro/wd_in[24]`` at +7.1 ps (RSZ-0064 in the repair's own margin of
10 ps), and the stage ended at +10.0 ps at FF after legalization.

CI found two faults of the spare cells that the stages had not shown: their
supply pins were unconnected (``global_connect`` leaves don't-touch cells
alone), and two own checks counted the spare flops as unclocked or unlisted
registers. Both are fixed in the scripts of commit 1c4b168.

The route stage of commit ea2909c then ran on this database up to detailed
routing (``STOP_BEFORE_DETAIL=1``). Capture-mode hold repair on the global
routes inserted 2,110 hold buffers and reached its 10 ps margin: no pin was
left under it for a D-pin buffer, and none was held back for mission setup.
After legalization and the last global route, with the trunks' rule back, the
stage read:

.. code-block:: text

   stage global_route_capture
   instances 116888, cells 116877 without fill, fill cells 0
   cell area 16406.7 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 58.0%
   slow setup WNS 425.3 ps, TNS 0.0 ps; hold WNS 28.8 ps, TNS 0.0 ps
   fast setup WNS 603.3 ps, TNS 0.0 ps; hold WNS 2.7 ps, TNS 0.0 ps

with 22.94% of the global-route resources used and no overflow (clean-3:
112,828 instances, 16,072.2 um2, hold +4.6 ps at FF). The specification's
section Repair margins gives the stage's margin at its end and the reason.

An earlier try of the D-pin buffers on this database crashed in
``insert_buffer`` (signal 11 in ``makeNewName``) without ``-buffer_name`` and
``-net_name``; with the names they were inserted. The scripts of commit
ea2909c carry the names.

Own scripts on the global-route netlist
---------------------------------------

The simulations that ``make signoff`` runs on the final netlist were run
ahead of time on spares-1's global-route database, written out with
``write_verilog`` (the tap cells taken out for the reset simulation), with
its spare cells and the read-data gates of the RTL, and the scan-chain
description traced from it (16 chains, 16,889 scan flops, 270 registers
outside the chains, 191 of them spare flops). This is not the final netlist,
and these runs do not stand in for the final ones.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan X check (``make scan-x``)
     - PASS, 0 / 0 / 0 unknown flops after loads of zeros, ones and random
       bits, 119,851 bits checked, 1,613 s
   * - scan X check's bad case (``make scan-x-bad``, the ``scan_mode`` input
       of ``_109493_``, the gate that forms ``read_hold_n``, tied low)
     - FAIL as it must: 748 / 1,596 / 2,260 unknown flops after the three
       captures
   * - MBIST simulation (``make mbist-sim``)
     - PASS, 23 cases, 1,141 s
   * - reset simulation (``make check-reset-netlist``)
     - PASS, no control output or control register unknown after reset
   * - scan-exit simulation (``tests/scan_exit/run.sh``)
     - PASS, sequence to the reset value and the case without the core reset
       showing a pass without a run, 234 s
