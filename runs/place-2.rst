Placement after the pipelining
==============================

RTL of commit f3ddcfb, flow of commit 86821eb (timing-driven global placement,
gain-based repair of the high-fanout nets, setup repair with buffer removal,
Vt swaps, upsizing and pin swaps, detailed placement). Scan flops are swapped
in and the 77 clock gates are present. Timing is at the slow corner with 5%
OCV and the 35.3 ps setup uncertainty, with ideal clocks.

.. code-block:: text

   stage place
   instances 125307
   cell area 17582.1 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 60.4%
   slow setup WNS -11.9 ps, TNS -256.6 ps; hold WNS 36.6 ps, TNS 0.0 ps
   fast setup WNS 403.8 ps, TNS 0.0 ps; hold WNS 6.5 ps, TNS 0.0 ps

The worst path is a lane row sum (``front.lane_b[0].lane.folded`` to
``row_sum``, -11.9 ps), then the aggregation multipliers (about -8 ps). Both lie
within the 5% of the period (-59 ps) that placement must reach. Global routing
showed no overflow on any layer (M2 37.6%, M3 37.7%, 24.1% in all). No SLVT
cell is used: 98,746 RVT and 26,550 LVT instances.

Gain-based buffering added about 23,500 buffers, which raised the cell area
from 13,600 um2 at the floorplan to 17,600 um2. Buffering only the
high-fanout nets would recover part of it; this was not tried.

.. image:: images/place_layout.png
