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

Two stages at the top
---------------------

The top's ECO ran again in the two stages of commit 79cff10, with the two
cells of release-1's stopped attempts in the repair stage's mirror list and
the cell of the stop above in the closing stage's. The repair stage repeated
the stage above exactly (404 nets, 3,419, 2,054, 13 and 0 violations) and took
91 min. The closing stage, in a new session, extracted the repair round's
wires and read the constraints after them, as the sign-off does::

    ss setup wns -9.5 ps tns -55.2 ps
    ss hold wns 0.4 ps tns 0.0 ps
    ff hold wns -16.0 ps tns -469.5 ps
    eco: after the repair round 13 setup and 69 hold endpoints under zero and 10 pins over the slew limit

The one-stage run read SS setup +0.5 ps on the same wires, because its
constraints had been read on the route stage's wires, before the clock step
moved the top's flops, and each port budget counts from the mean clock
arrival at the port registers. The closing round repairs setup too, so these
13 endpoints are in its changes (183 nets). Its first attempt stopped in the
route's first pass at ``g_merge[2].u_merge_stage.u_north_buffer.g_double.g_entry[1].value[150]$_DFF_P_/SE``
after 8 min, and make started the closing stage alone again with that cell
mirrored.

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

The tile's repair round ran in the one-stage ECO of commit e5339a2, and the
database that stage wrote for its extraction after the repair route is the
one the repair stage of commit 79cff10 writes (the same commands in the same
order, 298 nets, 0 violations). The stage was stopped there, and the closing
stage and the mend stage of 79cff10 ran on that database.

.. list-table::
   :header-rows: 1

   * - stage
     - nets
     - route passes
     - time
     - after it
   * - repair round (one-stage ECO)
     - 298
     - as above
     - 98 min
     - SS setup +15.7 ps, FF hold +4.2 ps, 15 pins over the slew limit on 2 nets
   * - closing stage
     - 14
     - 175, 82, 5, 5, 0 in 19.3, 20.1, 15.6, 0.0 and 6.8 min
     - 67 min
     - SS setup +15.7 ps, FF hold +4.1 ps, 0 violations
   * - mend stage
     - 8
     - 81, 5, 5, 0 in 19.2, 12.5, 0.0 and 3.7 min
     - 41 min
     - SS setup +15.7 ps, FF hold +4.2 ps, 0 pins over the slew limit (5 before it)
   * - release-1, two-round ECO
     - 232, 78 and 4
     - three routes
     - 4 h 51 min
     - SS setup +14.7 ps, FF hold +2.3 ps, 18 pins over before the mend

The tile's ECO took 2 h 45 min in two routes against 4 h 51 min in three,
and ended with more setup and hold slack. The closing round's mend left no
pin of the repair round's two nets over the limit, but it placed a buffer
beside each group of loads on one of them, and the net that now drives those
five buffers came out of its route at 343 to 357 ps at their inputs
(``slew_mend_59183/A`` and four more). The new nets of a round are timed by
wire load models until they are routed, so the round cannot see them; the
mend stage buffers that net again (7 buffers, 8 nets) and routes once more.
The mend stage therefore still routed after the ECO on this tile.

The mend stage then routed those 8 nets clean in 41 min (81, 5, 5 and 0
violations) and left no pin over the limit and no hold endpoint under zero,
with SS setup +15.7 ps and FF hold +4.2 ps. The finish stage and the tile's
views followed. The tile took 3 h 26 min from its routed database to its
mended one, against 6 h 29 min for release-1's two-round ECO and its mend.

The tile's reports (``reports/6_eco.rpt`` and ``reports/6_mend.rpt``)::

    detailed route violations 0
    repair round nets changed 298 moved 12 violations 0
    closing round nets changed 14 moved 0 violations 0

    slew pins before 5
    nets changed 8 moved 0
    detailed route violations 0
    slew pins after 0
    hold endpoints under zero 0

The tile's finished database, drawn by its finish stage:

.. image:: ../doc/images/eco-time-2_emu_tile.png

The top's closing stage routed its 183 nets clean in its second attempt
(990, 520, 2, 1, 1 and 0 violations in 22.3, 32.5, 5.1, 4.8, 0.0 and
2.1 min) and took 82 min with the stopped attempt. The top's ECO took 2 h
53 min in all and ended with::

    ss setup wns -0.4 ps tns -0.7 ps
    ss hold wns 20.3 ps tns 0.0 ps
    ff hold wns -2.5 ps tns -2.5 ps

so one setup and one hold endpoint are still just under zero on its extracted
wires. The mend stage repairs hold but not setup. The stage's report
(``reports/6_eco.rpt``)::

    detailed route violations 0
    repair round nets changed 404 moved 4 violations 0
    closing round nets changed 183 moved 5 violations 0

The top's ECO database, drawn with ``flow/picture.tcl``
(``PICTURE_SOURCE=build/emu/6_eco.odb``) and reduced to 32 colours:

.. image:: ../doc/images/eco-time-2_emu_eco.png

State
-----

The tile's mended, finished database and its views, and the top's ECO
database, stay in the kept build. The top's mend and finish, both whole
``signoff`` runs and the flat checks of these layouts were not run before the
session had to land.
