Release 1.3 from a clean checkout (clean-5)
===========================================

Run clean-5 is ``make signoff THREADS=14`` of commit ea2909c in a fresh clone
with an empty build folder, started at 04:41 UTC. It is release 1.3's build.
It had finished the stages through the global routes when the session that
started it ended, in the route stage's capture-mode hold repair. A run of the
same commit in the same build folder resumes at the route stage, which starts
over.

.. list-table:: Stage times so far
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 305
   * - floorplan, power grid, scan swap
     - 177
   * - placement with the spare cells, and its pictures
     - 1,869
   * - DFT
     - 42
   * - clock tree
     - 428
   * - global route and mission-mode repair
     - 2,417

Placement took longer than in clean-3 (1,271 s), because a route-stage trial
of run spares-1 shared the machine with it.

The figures of every stage so far equal those of run spares-1, whose global
route stage ran the same scripts from the same inputs apart from the spare
cells' supply connections:

.. code-block:: text

   stage place
   instances 106036
   cell area 15388.5 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 56.0%
   slow setup WNS 33.5 ps, TNS 0.0 ps; hold WNS -12.4 ps, TNS -29.0 ps

   power recovery: 8971 pins of 210 nets over 288 ps of slew after it, 209 cells given back
   their size, 3 pins over after that, 4 buffers added by repair
   stage global_route_repaired
   instances 111385, cells 111374 without fill, fill cells 0
   cell area 16004.8 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 57.2%
   slow setup WNS 15.0 ps, TNS 0.0 ps; hold WNS 29.1 ps, TNS 0.0 ps
   fast setup WNS 328.0 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

``scripts/check_spares.tcl`` on clean-5's placed database passed: 191
clusters, 12 types of 191 cells, no rule broken, and a worst distance of
15.93 to 16.42 um against 24 um. All 4,584 supply pins of the spare cells are
connected on its global-route database (a query of the database).

Not yet run: the route stage, the ECO, the touch-up, the final stage and GDS,
the sign-off command and every own script on the final layout, the views and
the release run.
