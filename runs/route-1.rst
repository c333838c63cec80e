First full pass to GDS
======================

This run took the design from the DFT stage through the clock trees, routing,
fill and GDS (flow of commit 71e46e0). It continued from a placement made at
06:21 on the RTL of commit 243a154 (slow-corner WNS -8.9 ps at placement),
before the reset of ``m_axis_tuser`` and ``m_axis_tlast`` was added, so it is
a trial of the back end and not the frozen design.

.. code-block:: text

   stage final
   instances 286482, cells 139312 without fill, fill cells 147159
   cell area 19071.2 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 63.3%
   slow setup WNS -5.3 ps, TNS -18.7 ps; hold WNS -24.6 ps, TNS -279.8 ps
   fast setup WNS 405.7 ps, TNS 0.0 ps; hold WNS -38.5 ps, TNS -1624.3 ps
   clk: 16910 sinks, insertion delay 478.6 ps, skew 88.6 ps (slow corner, with derates)
   router violations 0

Stage times with 6 threads: clock trees 999 s, routing 2,537 s (detailed
routing went from 40,607 violations after the first pass to 0 after the
sixth), final stage 181 s, GDS 12 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - clk insertion / skew (ps)
   * - placement
     - -8.9
     - 35.8 / 8.7 (ideal clocks)
     -
   * - clock trees
     - 3.1
     - -44.5 / -54.9
     - 495 / 81
   * - global route
     - -37.8
     - -25.2 / -40.2
     - 506 / 86
   * - final, extracted
     - -5.3
     - -24.6 / -38.5
     - 479 / 89

Diagnosis and open points
-------------------------

Hold was repaired after the clock trees, but the repair after global routing
(1,222 hold buffers) stopped the incremental global route with GRT-0228, so it
was left out and the routed layout keeps about 40 ps of hold misses at the
fast corner. They are the next ECO.

The clock trees miss the specification's insertion delay by about 130 ps.
All four group trees start from the test clock muxes at the southwest corner,
and the east stripe's leaves lie about 260 um away, so the trunk to the east
stripe and the local trees together exceed the plan's budget of 350 ps. The
skew within each group stays between 54 and 70 ps, and the spread between the
groups' means brings the clk skew to 89 ps.
