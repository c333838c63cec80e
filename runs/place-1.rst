First placement of the full design
==================================

The first placement ran on the RTL of commit c736b06 with the flow of commit
133bac2: 125,515 instances, 60.3% utilization after buffering, and no setup
repair at placement.

.. code-block:: text

   stage place
   instances 125515
   cell area 17569.1 um2, macro area 12815.9 um2, core 50348.4 um2, utilization 60.3%
   slow setup WNS -285.7 ps, TNS -120354.3 ps; hold WNS 40.8 ps, TNS 0.0 ps
   fast setup WNS 403.7 ps, TNS 0.0 ps; hold WNS 8.7 ps, TNS 0.0 ps

Diagnosis
---------

Static timing of the synthesized netlist with ideal wires already left less
than 100 ps on the aggregation multipliers and accumulators, the weight
subtract, the selection insert and the lane row sums (see synth-1). Placement
then added 100 to 300 ps of wire and buffer delay, and the macro write data
of all nine large macros hung on one merged mux per bit from the MBIST
controller (72 pins on one net, -1,484 ps with ideal wires).

Fix
---

The RTL was pipelined where the stages were deepest: the selection insert
registers each incoming pair with its compares against the list, the weight
threshold is formed as the list arrives, aggregation uses carry-select sums,
carry-save multiplier rows and a pick stage, each MBIST collar keeps its own
port select and write background, and each lane holds its own dx offset. Every
register group then kept at least 224 ps of ideal slack. The worst-case
latency rose from 42 to 45 cycles (bound 48) and the design grew from 90,759
to 96,013 cells. A limited setup repair (buffer removal, Vt swap, upsizing and
pin swaps) was added at placement. See place-2.

Congestion
----------

Global routing after this placement had no overflow. The matching core west of
centre is the densest region, as the map shows, at about 38% of the M2 and M3
tracks over the whole block. The windows sit together beside the slots, so the
band-load wires stay inside that region and do not cross the macro row.

.. image:: images/place_congestion.png
