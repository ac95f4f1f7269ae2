tile-route-5: the tile routed after a slew mend on its global route
===================================================================

``make build/emu_tile/6_route.odb THREADS=8`` from the tree stage of
tile-route-4 (the same ``5_cts.odb``), with the route stage of commit b3b03dc.
The first global route (``flow/6_1_slew.tcl``, 330 s) listed 1,258 pins over
256 ps, 80% of the limit. The route stage mended their 239 nets before its own
global route, with a stronger driver where the kit has one and a BUFx6f beside
each 20 um square of loads, 234 drivers and 738 buffers::

    slew: 1258 pins over 256.0 ps on the global route
    eco: 234 drivers resized, 738 buffers, 0 strong drivers left and 0 port nets spaced of 239 nets over the slew limit
    route: 1258 pins mended, 0 port nets spaced, legalization moved 96 instances

Most of the nets are the enables and test enables of the clock gate copies
(241 ``ENA`` and 178 ``SE`` pins) and the queue's scan and read nets. The
global route stage took 838 s and ended without overflow. The detailed route
took 1 h 47 min (6,419 s) in eight passes at 8 threads, beside the top's route
at 7 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 20,447
     - 2,462
     - 1,871
     - 82
     - 20
     - 8
     - 8
     - 0
   * - minutes
     - 20.6
     - 28.6
     - 21.9
     - 11.5
     - 10.3
     - 2.8
     - 0.9
     - 7.3

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-4
     - tile-route-5
   * - SS setup on the global route
     - -38.3 ps
     - +5.7 ps
   * - FF hold on the global route
     - +0.9 ps
     - +3.1 ps
   * - SS setup, extracted before the ECO
     - -44.0 ps (TNS -441.9)
     - -7.5 ps (TNS -7.5)
   * - FF hold, extracted before the ECO
     - -5.9 ps
     - +4.2 ps
   * - nets over the slew limit, extracted, after ``repair_design``
     - 142
     - 22
   * - nets that the ECO's setup round changed
     - 829
     - 147

The mend sped up the worst paths too: the operand gates' enable nets, whose
gating checks had been the worst setup paths, now reach their gates through
buffers beside them. The routed tile's clock report (``make tile-routed``)
gives 148.4 to 209.7 ps at SS, mean 185.4 ps.
