First synthesis at full size
============================

The first synthesis of the complete RTL (commit c488973, ``LANES`` = 16) gave
90,759 cells and 25,468 um2 in all, of which 12,816 um2 are the eleven macros.

.. code-block:: text

       90759 2.55E+04 cells
       16604 4.84E+03   DFFHQNx1_ASAP7_75t_L
          72   27.294   DFFASRHQNx1_ASAP7_75t_L
          77   21.331   ICGx2_ASAP7_75t_L
           9 1.24E+04   fakeram_256x128
           2  150.494   fakeram7_64x28

The plan counted about 49,500 cells and 12,900 flops. The difference lies
mostly in the lanes (about 1,070 cells each against 500), the aggregation
unit (about 25,000 cells against 6,500, mostly its eight multipliers and
sixteen 32-bit accumulators) and the window (15,500 against 12,000).

Choice of ``LANES``
-------------------

At 12 lanes the lanes shrink by about 4,300 cells, so the design would still
hold about 86,000 cells. Neither setting comes near 50,000. The sustained
workload needs 38 cycles a target (the specification's goal of 38.5 cycles),
and 12 lanes take 50. ``LANES`` therefore stays at 16. The size stays well
inside the sign-off ceiling of 1.5 times the planned 100,000 cells.

Timing at synthesis
-------------------

Static timing of the synthesized netlist with ideal wires at the slow corner
(5% derate, 35.3 ps uncertainty) showed the selection insert at -5.6 ps and
aggregation paths at -37 ps. The worst compare was a ripple chain of 17 MAJ
cells, because the Kogge-Stone carry map was passed to the first half of the
synthesis script, which does not map carries. With the map moved to the
second half and ABC's delay target set to 900 ps, no register path failed
with ideal wires, but many kept less than 100 ps, which placement consumes.
The RTL was pipelined further after this run (see the runs table).
