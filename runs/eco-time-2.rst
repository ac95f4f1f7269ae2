eco-time-2: the ECO in one repair round, then a closing round
==============================================================

The ECO stage of release-1 routed three times at each level (a setup round,
a hold round and a closing round), each route taking 75 min to two hours
(eco-time-1). This run takes the hold repair into the setup round, as the
probe of eco-time-1 showed it can be, and routes that repair round once. A
closing round then repairs what the extracted wires of the repair round
leave. Both levels ran on release-1's routed databases, the top on the views
of release-1's routed tile, at 7 threads, side by side with each other or
with release-1's tile stages.

Top
---

The stage of commit e5339a2 (one stage, both rounds)::

    ss setup wns -88.8 ps tns -6329.9 ps      routed, before the repair
    ss hold wns -48.3 ps tns -139.2 ps
    ff hold wns -40.6 ps tns -378.8 ps
    eco: repair round changed 404 nets, legalization moved 4 instances
    ss setup wns 0.5 ps tns 0.0 ps            after the repair round's route
    ss hold wns 0.4 ps tns 0.0 ps
    ff hold wns -16.0 ps tns -487.1 ps
    eco: after the repair round 0 setup and 71 hold endpoints under zero and 10 pins over the slew limit
    eco: closing round changed 127 nets, legalization moved 0 instances

.. list-table::
   :header-rows: 1

   * - route
     - nets
     - pass 0
     - pass 1
     - pass 2
     - later passes
     - total
   * - top, repair round
     - 404
     - 3,419 in 21.4 min
     - 2,054 in 35.6 min
     - 13 in 10.3 min
     - 0 in 18.1 min (guides)
     - 80 min
   * - top, closing round
     - 127
     - 835 in 24.7 min
     - 485 in 31.0 min
     - 7 in 4.1 min
     - stopped in the guides pass
     - 60 min to the stop
   * - top, setup round of release-1
     - 319
     - 3,500 in 28.0 min
     - 2,065 in 45.7 min
     - 17 in 16.1 min
     - 2, 1, 1, 0
     - 119 min

The repair round's route was clean after one route of 80 min, where
release-1's setup round alone took 119 min, and left setup met at SS. At the
top ``repair_timing -hold`` inserted nothing (RSZ-0064, WNS -49.9 ps to
-46.5 ps on the estimated wires, 0 buffers), as in release-1's hold round;
the stage's own delay cells closed the four endpoints that were under zero
before the route. The route itself moved 71 endpoints under zero at FF,
because the changed nets had been timed by wire load models, and the closing
round placed 69 delay cells and 10 slew buffers for them.

The closing round's route stopped in its guides pass, at 7 violations, with
DRT-1231 at ``g_merge[1].u_merge_stage.u_out_buffer.g_double.g_entry[0].value[82]$_DFF_P_/SE``.
make's retry loop then started the whole stage again, repair round included,
2 h 34 min after its start. A stop in the closing round therefore cost the
repair round's route as well.

Fix
---

The ECO is now two make stages (``6_eco_repair.odb`` from
``flow/6_eco_repair.tcl`` and ``6_eco.odb`` from ``flow/6_eco.tcl``), each
with its own mirror list and retry, so that a stopped route starts again from
its own round. The closing round also mends the slew that the repair round
leaves as the mend stage does (a stronger driver and a buffer beside each
20 um square of loads, and hard spacing on port nets), instead of the
level's ECO mode. On release-1's tile the driver mode of the two-round stage
left 18 pins over the limit, for which the mend stage then routed 28 nets
in 98 min, a stop at ``u_queue.g_entry[9].stored[8]$_DFF_P_/SE`` included.
The closing round's new mend changed 23 nets on that database and left no
strong driver, which the driver mode could not do (three nets, two drivers
left); its route was not run in that check.

Probe: nets over changed cells
------------------------------

If the first pass's violations came from the changed cells' pins under the
kept wires of other nets, routing those nets again with the changed ones
would cut them. On release-1's tile the nets with M1 or M2 wires or a V1 via
within 0.1 um of a new, moved or resized cell (509 nets over 128 cells) lost
their wires with the 298 changed nets. The first pass then left 6,930
violations in 23.7 min, against 3,582 without them, with M1 nearly clean and
M2 to M5 twice as full (shorts 741, 925, 560 and 295). The first pass routes
in incremental mode, in which every kept wire is fixed, so more nets to route
give more places where a new wire cannot pass. The probe was stopped and is
not taken.

Tile
----

The tile's stage of commit e5339a2 ran on release-1's routed tile::

    ss setup wns -17.7 ps tns -37.6 ps        routed, before the repair
    ff hold wns -0.2 ps tns -0.2 ps
    eco: repair round changed 298 nets, legalization moved 12 instances
    ss setup wns 15.7 ps tns 0.0 ps           after the repair round's route
    ss hold wns 22.5 ps tns 0.0 ps
    ff hold wns 4.2 ps tns 0.0 ps
    eco: after the repair round 0 setup and 0 hold endpoints under zero and 15 pins over the slew limit
    eco: closing round changed 14 nets, legalization moved 0 instances

.. list-table::
   :header-rows: 1

   * - route
     - nets
     - pass 0
     - pass 1
     - pass 2
     - later passes
     - total
   * - tile, repair round
     - 298
     - 3,582 in 19.2 min
     - 2,173 in 31.5 min
     - 55 in 14.9 min
     - 3, 3, 0 in 17.8, 0.3 and 10.8 min (guides, guides, stubborn)
     - 95 min
   * - tile, setup round of release-1
     - 232
     - 3,431 in 23.9 min
     - 2,115 in 38.2 min
     - 98 in 20.7 min
     - 17, 8, 8, 0
     - 122 min
