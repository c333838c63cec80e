Release 1.1 rebuilt from a clean checkout (clean-4)
===================================================

Run clean-4 is ``make signoff THREADS=14`` of commit 6b6f6c1, release 1.1's
last commit, in a fresh clone beside the locked limits with an empty build
folder. It started at 18:56 UTC and did not finish (see below). Release 1.1 itself is run clean-3b, whose
stages before the ECO came from the clean run clean-3 (commit f68bdf3); no
clean ``make signoff`` from synthesis of commit 87b497a or later had been made.

Every stage database that clean-4 wrote up to detailed routing is byte for
byte the one that clean-3 wrote (SHA-256 of the files), except the placement
stage's, whose next stage (the DFT stage) is again identical:

.. list-table::
   :header-rows: 1

   * - Stage file
     - clean-4 and clean-3 (first 16 hex digits of the SHA-256)
   * - synth/nlm.v
     - 06c56bbcb14ba565, the same
   * - floorplan/nlm.odb
     - e50d8e592bfd4c91, the same
   * - place/nlm.odb
     - 1e11421ae0309cd4 against 01c208b51f487c65
   * - dft/nlm.odb
     - 4404d802d3c89c33, the same
   * - cts/nlm.odb
     - 964b3c65582f616e, the same
   * - route-global/nlm.odb
     - c0e16055dced8c05, the same
   * - route/nlm.odb
     - 092722589f7726d3, the same

.. code-block:: text

   stage route
   instances 112828, cells 112817 without fill, fill cells 0
   cell area 16072.2 um2, macro area 12815.9 um2, core 50356.1 um2, utilization 57.4%
   slow setup WNS 432.0 ps, TNS 0.0 ps; hold WNS 29.3 ps, TNS 0.0 ps
   fast setup WNS 602.5 ps, TNS 0.0 ps; hold WNS 4.6 ps, TNS 0.0 ps
   router violations 0
   global route usage 22.69%, overflow H/V/total 0/0/0

The stages at a fixed thread count repeat exactly, so clean-3b's stages from
the ECO on, which ran on clean-3's routed database with the scripts of commit
87b497a, are the ones that clean-4 repeats. Clean-4 went on through the ECO and
the touch-up's repairs, and these databases are again byte for byte clean-3b's:

.. list-table::
   :header-rows: 1

   * - Stage file
     - clean-4 and clean-3b
   * - eco/func.odb
     - 293d9ac7553d4e9b, the same
   * - eco/nlm.odb (the ECO's routed layout)
     - da25498fa08d8fc0, the same
   * - touchup/eco/repaired.odb (the input of the last routing)
     - b79ee3e35f282f4d, the same

The run was stopped in the touch-up's routing at 00:18 UTC on the next day.
The machine then had 2 GB free, with the router of clean-4 and the release run
of release 1.2 side by side, and stopping clean-4 kept the release run alive.
The final stage, the GDS and the sign-off command of clean-4 have therefore not
run. The last routing has the same input and thread count as clean-3b's, whose
result is release 1.1's routed database, the start of the release 1.2 ECO.

Stage times were longer than clean-3's, because the machine ran the release
1.2 ECO beside it: synthesis 304 s (238 in clean-3), placement 1,523 s
(1,271), clock tree 353 s (275), global route 2,031 s (1,792) and route 6,909 s
(4,762). Two detailed routers do not fit in 47 GB together, so clean-4 was
paused (``kill -STOP``) from 22:07 to 22:29 and from 22:36 to 23:00 UTC while
run x-bounding-2 routed, and the ECO stage's time includes those pauses.
