route-slew-1: slew of the routed tile against its estimates
===========================================================

A probe on the databases of tile-route-4 compared the slew at every input pin
of the routed and extracted tile (``objects/6_eco_routed.spef``, the ECO's
first extraction) with the slew that the earlier estimates gave for the same
pin. The case on ``scan_en`` was lifted in all three sessions, as the ECO does
for its repair, so that the test enable nets were timed. The probe's scripts
were not kept.

.. list-table::
   :header-rows: 1

   * - estimate of the 735 pins over 320 ps once extracted
     - under 200 ps
     - 200 to 280 ps
     - 280 to 320 ps
     - over 320 ps
   * - placement (``estimate_parasitics -placement``)
     - 414
     - 179
     - 51
     - 91
   * - global route (``5_cts.odb`` routed again)
     - 0
     - 35
     - 150
     - 550

Placement misses most of them. The worst are the test enable pins of the
queue's clock gates, 851.7 ps extracted against under 200 ps on placement and
278 to 398 ps where the global route put them (``u_queue.g_entry[24]``
copies). The tile ECO repaired these nets on the routed database (tile-eco-7),
and re-routing the 829 nets that it changed cost it 2 h 32 min of its
4 h 24 min.

Two ways of repairing on the global route failed before the form that the
flow now uses:

- ``repair_design`` on global-route parasitics found one net to repair in its
  first 16,000 drivers and would have taken about 30 min.
- ``insert_buffer`` on global-route parasitics routes the changed nets again at
  once. On the tile one buffer took over a minute, with the session inside
  ``grt::FastRouteCore::mazeRouteMSMD``. The resizer also stopped with
  ``[ERROR EST-0104] inconsistent parasitics state`` at its first edit
  whenever parasitics had been estimated after a global route in the same
  session, from placement too, with or without ``global_route
  -start_incremental``.

The flow therefore lists the pins on a first global route
(``flow/6_1_slew.tcl``) and mends their nets in the route stage, in a session
that has estimated no parasitics, before its own global route. The mend is the
split of the mend stage: a stronger driver and a buffer beside each 20 um
square of loads. The tile lists pins over 80% of the limit, the top pins over
the limit itself, because at 80% the top's global route put 1,211 pins over,
854 of them tile inputs on the spine's long buses that all passed once routed
(top-mend-2, signoff-top-9). With the list from 80%, the mend on the top put
935 buffers in 476 nets in 1 s, which was judged too many.
