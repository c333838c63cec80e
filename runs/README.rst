Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (SS) with 5% OCV and the specification's uncertainty; hold is the worse
of the slow and fast corners. Areas are standard-cell areas without the
macros (12,816 um2).

``runs/signoff.csv`` holds the main figures of the last recorded sign-off run.
Its ``nlm`` rows are written by ``signoff run signoff/nlm.toml --record`` (the
sign-off run of run eco-result-1, release 1.5), its
``nlm_x_bounding`` rows by ``signoff run signoff/nlm_x_bounding.toml --record``
(run x-bounding-2, release 1.2), and neither is edited.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - synth-1
     - c488973
     - synthesis
     - -37.5 (ideal wires)
     -
     -
     -
     -
     - 12,652
     - 90,759
   * - place-1
     - c736b06
     - placement
     - -285.7
     - -120,354
     - 8.7
     - 0
     -
     - 17,569
     - 125,515 instances
   * - place-2
     - f3ddcfb
     - placement
     - -11.9
     - -256.6
     - 6.5
     - 0
     -
     - 17,582
     - 125,307 instances
   * - route-1
     - 71e46e0
     - GDS, sign-off run signoff-1
     - -5.3 (func), -257.6 (shift)
     - -18.7 (func)
     - -38.5
     - 0
     - 0
     - 18,846
     - 139,312 cells and 147,159 fill
   * - route-2
     - 45ce41b
     - GDS, partial sign-off signoff-2
     - 11.0 (flow), setup met in every mode (sign-off)
     - 0
     - -61.1 (capture FF), -14.3 (func FF)
     - 0
     - 0 (router)
     - 19,498
     - 145,481 cells and 145,000 fill
   * - route-3
     - 27b4eb6
     - GDS, sign-off signoff-3
     - -17.7 (flow)
     - -17.7
     - -1.0 (flow, FF)
     - 0
     - 247 (router)
     - 19,717
     - 148,331 cells and 144,580 fill
   * - route-4
     - 02537e4
     - GDS, sign-off signoff-4
     - +4.1 (sign-off)
     - 0
     - +5.2 (capture FF, sign-off)
     - 0
     - 0 (router); 10 open nets (sign-off lvs)
     - 19,796
     - 149,369 cells and 144,224 fill
   * - route-5a
     - 1a92d8b
     - ECO on route-4's routed layout, GDS, sign-off signoff-5a
     - +2.6 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0
     - 0 (router); 0 open nets; 8 slew misses on the scan-output gates
     - 19,801
     - 149,407 cells and 144,213 fill
   * - route-5
     - 9341702
     - ECO and touch-up on route-4's routed layout, GDS, sign-off signoff-5: SIGNOFF PASS
     - +5.8 (sign-off)
     - 0
     - +3.4 (capture FF, sign-off)
     - 0
     - 0 (router and sign-off drc); 0 open nets
     - 19,814
     - 149,586 cells and 144,161 fill
   * - route-6
     - 2092661
     - GDS, ``make signoff`` (signoff-6 SIGNOFF PASS, every own script passes)
     - +6.7 (func)
     - 0
     - +6.4 (capture, FF)
     - 0
     - 0 (router and sign-off drc)
     - 19,215
     - 141,732 cells and 147,113 fill
   * - clean-1
     - 3c63793
     - ``make signoff`` from a clean checkout (signoff-7 SIGNOFF PASS, every own script passes)
     - +10.3 (func)
     - 0
     - +8.6 (func, shift and capture, FF)
     - 0
     - 0 (router and sign-off drc)
     - 19,212
     - 141,687 cells and 147,124 fill
   * - recovery-1
     - 1d9b30c
     - global route (release 1.0 rebuilt to its routed database and measured)
     - +15.0 (flow, after repair)
     - 0
     - +10.0 (flow, FF)
     - 0
     -
     - 15,599
     - 107,713 cells
   * - clean-2
     - 1d9b30c
     - ``make signoff`` from a clean checkout beside the locked limits (signoff-8 SIGNOFF FAIL: slew on 44 clock-gate SE pins, hold goal 4.5 ps in capture; every own script passes)
     - +12.3 (func)
     - 0
     - +4.5 (capture, FF); +9.6 other modes
     - 0
     - 0 (router and sign-off drc)
     - 16,280
     - 113,884 cells and 155,668 fill
   * - clean-3
     - f68bdf3
     - ``make signoff`` from a clean checkout beside the locked limits (signoff-9 SIGNOFF FAIL: the stale pending row of the hold goal; slew open on 6 pins of one scan flop's net; every own script passes)
     - +21.9 (func)
     - 0
     - +9.7 (capture, FF); +11.4 other modes
     - 0
     - 0 (router and sign-off drc)
     - 16,168
     - 114,107 cells and 156,119 fill
   * - clean-3b
     - 87b497a
     - ``make signoff`` on clean-3's stages up to detailed routing, from the ECO on (signoff-10 SIGNOFF PASS, every own script passes); release 1.1
     - +21.8 (func)
     - 0
     - +9.7 (capture, FF); +11.4 other modes
     - 0
     - 0 (router and sign-off drc)
     - 16,168
     - 114,110 cells and 156,126 fill
   * - clean-4
     - 6b6f6c1
     - ``make signoff`` from a clean checkout (rebuild of release 1.1); stopped in the touch-up's routing for memory; every stage database up to the touch-up's repair byte for byte clean-3's and clean-3b's
     - +21.9 (func, ECO stage)
     - 0
     - +8.4 (func, FF, ECO stage)
     - 0
     - 0 (router)
     - 16,072 (route stage)
     - 112,817 cells (route stage)
   * - x-bounding-1
     - 04a7e2f
     - ``make x-bounding`` on clean-3b's stages, then ``signoff run signoff/nlm_x_bounding.toml`` (FAIL: slew 325.3 ps at the hold inverter's input; killed for memory after 43 minutes with 16 checks passed)
     - +21.7 (func)
     - 0
     - +8.7 (func, FF); capture repaired to +12.0 in the flow
     - 0
     - 0 (router)
     - 16,281
     - 115,392 cells and 155,615 fill
   * - x-bounding-2
     - 57dca2c
     - ``make x-bounding`` on clean-3b's stages, then ``signoff run signoff/nlm_x_bounding.toml --record`` (SIGNOFF PASS, 29 checks; every own script of release 1.2 passes); release 1.2
     - +21.7 (func)
     - 0
     - +8.9 (capture, FF); +12.0 other modes
     - 0
     - 0 (router and sign-off drc)
     - 16,281
     - 115,395 cells and 155,616 fill
   * - release-1.2
     - efad63c
     - ``signoff run signoff/nlm_x_bounding.toml --release`` on x-bounding-2's build (SIGNOFF PASS, 30 checks, none open)
     - +21.7 (func)
     - 0
     - +8.9 (capture, FF); +12.0 other modes
     - 0
     - 0 (sign-off drc)
     - 16,056 (sign-off)
     - 115,395 cells and 155,616 fill
   * - spares-1
     - 4032b35 to 1c4b168
     - release 1.3's changes through the global routes (runs/spares-1.rst): spares at placement, power recovery with sizes given back, global routing without the clock rule after GRT-0229 stopped two copies with it
     - +15.0 (func, global routes)
     - 0
     - +10.0 (func, FF, global routes)
     - 0
     - not routed
     - 16,005 (global routes)
     - 111,374 cells (global routes)
   * - clean-5
     - ea2909c
     - ``make signoff THREADS=14`` from a clean checkout, resumed once at the route stage after a stop; release 1.3, SIGNOFF PASS with 28 checks and every own script (runs/clean-5.rst)
     - +14.1
     - 0
     - +5.7 (capture, FF); +11.6 other modes
     - 0
     - 0 (router and sign-off drc)
     - 16,303 (sign-off; flow 16,528)
     - 118,523 cells and 155,870 fill
   * - release-1.3
     - db094a5
     - ``signoff run signoff/nlm.toml --release`` on clean-5's build (SIGNOFF PASS, 29 checks, none open; runs/release-1.3.rst)
     - +14.1 (func)
     - 0
     - +5.7 (capture, FF); +11.6 other modes
     - 0
     - 0 (sign-off drc)
     - 16,303 (sign-off)
     - 118,523 cells and 155,870 fill
   * - balance-1
     - 3599713 to 51f03b3
     - release 1.4's clock-tree changes on clean-5's placement, through the global routes (runs/balance-1.rst): fitted clock wire model, BUFx12f port, trunk and root buffers, balancing at the clock-tree stage; repairs on the global routes without incremental routing after GRT-0229
     - +15.1 (func, global routes, after repair); +11.0 on the final global routes
     - 0
     - +6.9 (func, FF, global routes)
     - 0
     - not routed
     - 15,996 (global routes)
     - 111,291 cells (global routes)
   * - balance-2
     - 9628ca5 and later scripts
     - balance-1 without the clock-tree stage's balancing, taken through the detailed route and the ECO (runs/balance-1.rst)
     - +9.7 (func, routed, extracted, before the ECO); +28.4 after the ECO's repairs
     - 0
     - -15.3 (capture, FF, route stage); +1.6 (func, FF) after the ECO's capture repair
     - 0
     - 0 (router)
     - 16,359 (route stage)
     - 116,174 cells (route stage)
   * - clean-7
     - 1dd57b1, resumed at 0501245
     - release 1.4's build, ``make signoff THREADS=14`` from a fresh clone with an empty build folder, resumed at the clock-tree stage after EST-0104 and at the touch-up after a stop by hand; SIGNOFF PASS with 27 checks and every own script (runs/clean-7.rst)
     - +20.7
     - 0
     - +9.8 (capture, FF); +12.0 other modes
     - 0
     - 0 (router and sign-off drc)
     - 16,438 (sign-off; flow 16,663)
     - 120,188 cells and 156,038 fill
   * - release-1.4
     - be4e343
     - ``signoff run signoff/nlm.toml --release`` on clean-7's build (SIGNOFF PASS, 29 checks, none open; runs/release-1.4.rst)
     - +20.7 (func)
     - 0
     - +9.8 (capture, FF); +12.0 other modes
     - 0
     - 0 (sign-off drc)
     - 16,438 (sign-off)
     - 120,188 cells and 156,038 fill
   * - eco-result-1
     - 63e0fed (ECO), 15bdac1 (final stage and own scripts)
     - release 1.5's layout: the MBIST result ECO on clean-7's touch-up database, ``make eco-result`` and ``make signoff`` with ``ECO_BASE``; sign-off ``--record`` SIGNOFF PASS with 28 checks; every own script passed but the scan-exit simulation of the final netlist, which passed after the bench's mend (ffca45b) (runs/eco-result-1.rst)
     - +20.8
     - 0
     - +10.5 (capture, FF); +11.7 other modes
     - 0
     - 0 (router and sign-off drc)
     - 16,440 (sign-off; flow 16,665)
     - 120,187 cells and 156,007 fill
   * - release-1.5
     - caa9418
     - ``signoff run signoff/nlm.toml --release`` on eco-result-1's build (SIGNOFF PASS, 29 checks, none open; runs/release-1.5.rst)
     - +20.8 (func)
     - 0
     - +10.5 (capture, FF); +11.7 other modes
     - 0
     - 0 (sign-off drc)
     - 16,440 (sign-off)
     - 120,187 cells and 156,007 fill
