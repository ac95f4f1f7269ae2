release-1: make signoff from a clean checkout
=============================================

``make signoff`` in a new clone of commit 9006941 with an empty ``build/``,
started at 03:32:53 UTC. ``signoff-layouts`` builds both levels in one make
of two jobs at 7 threads, then the top's whole run and the project's own
checks follow. It was stopped in both ECO stages at 09:03 (see State) and
resumed from its kept ``build/`` at 09:56 (see Resumed run).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - 37 s
     - 16 s
   * - floorplan, grid, placement
     - 230 s
     - 324 s
   * - tree (the top's tree and repair)
     - 189 s
     - 529 s
   * - tile views from the tree stage
     - 61 s
     -
   * - first global route and slew list
     - 450 s (1,139 pins over 256 ps)
     - 118 s (341 pins over 320 ps)
   * - slew mend and global route
     - 502 s (208 drivers resized, 681 buffers)
     - 353 s (150 drivers resized, 293 buffers)
   * - route stage (detailed route)
     - 2 h 44 min (2 h 39 min), clean in 8 passes
     - 2 h 27 min (2 h 18 min), clean in 7 passes
   * - tile views from the route stage
     - 135 s
     -

The tile was routed 3 h 7 min after the start. Synthesis to the tree took
7.6 min at the tile, against 34 min in stage-times-1.

For the first 78 min of the detailed routes, two probe runs shared the
machine (top-eco-8 and a repeat of tile-eco-8, 10 threads together). They had
been started at the lowest priority, but each in a session of its own, and
the kernel's session groups (``/proc/sys/kernel/sched_autogroup_enabled`` is
1) give every session an equal share of the processors whatever its
priority. The release run, two processes in one session, therefore had about
a third of the machine: the tile's first route pass took 58 min against
20.6 min in tile-route-5. Setting the probes' group priority
(``/proc/PID/autogroup``) gave the release run 13 of 15 processors, and the
probes were stopped at 05:25. The tile's later passes were still slower
than tile-route-5's (pass 3 took 32.8 min against 21.9), on a different
layout, and the cause was not looked into.

.. list-table::
   :header-rows: 1

   * - route pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - tile violations
     - 21,169
     - 2,326
     - 1,520
     - 51
     - 8
     - 3
     - 3
     - 0
   * - top violations
     - 20,175
     - 1,968
     - 1,222
     - 43
     - 3
     - 3
     - 0
     -
   * - tile minutes
     - 59.5
     - 41.7
     - 32.8
     - 13.5
     - 6.9
     - 0.9
     - 0.0
     - 3.7
   * - top minutes
     - 54.9
     - 40.3
     - 27.0
     - 11.8
     - 1.4
     - 0.0
     - 2.8
     -

ECO
---

Both ECOs started on the routed databases, the top's on the views of the
routed tile::

    tile: ss setup wns -17.7 ps tns -37.6 ps, ff hold wns -0.2 ps
    top:  ss setup wns -88.8 ps tns -6329.9 ps, ss hold wns -48.3 ps, ff hold wns -40.6 ps

Both stopped at a pin without an access point and were started again by
make's retry loop, with the cell mirrored:

.. list-table::
   :header-rows: 1

   * - level
     - attempt
     - pin
     - time lost
   * - tile
     - 1
     - ``u_queue.g_entry[19].stored[75]$_DFF_P_/D``
     - 23 min
   * - top
     - 1
     - ``g_merge[0]...g_entry[0].value[324]$_DFF_P_/SE``
     - 27 min
   * - top
     - 2
     - ``u_status_handshake.snapshot[58]$_DFF_P_/SE``
     - 27 min

The third attempt at the top passed the route's first pass. The router stops
when one of its workers includes a pin whose access points all lie outside
the worker's box. Every stop so far was at the ``D`` or ``SE`` pin of a scan
flop on a net that the ECO had changed (the top's three flops sit on scan
enable nets of 34 to 46 pins that the route stage's slew mend had made).

Tile clock
----------

The routed tile's insertion is 153.3 to 223.6 ps at SS (``routed/clock.rpt``),
against 149.1 to 208.0 ps on tile-mend-3. The latest three pins are the
``stored_rbf`` flops of loader slot 1 behind one leaf buffer, and the next is
at 205.9 ps (99% of the flops are under 199.2 ps). Each loader slot's record
gate stands at y = 21 um, and one of its four leaf buffers at y = 53 um drives
three flops placed beside their data. The gate's output runs 32 um to it,
with 24.6 ps of wire delay and 120 ps of slew at the buffer, so those flops
are clocked 18 ps after the rest of the tile. The tree stage of this run
placed them so; on tile-route-4 the tile's latest pin was at 208 ps. The flat
insertion limit of 595 ps had 4.8 ps of margin on tile-mend-3 (flat-6), so
the flat check may miss it on this layout.

State
-----

The run was stopped at 09:03 UTC, 5 h 30 min after the start, to free the
machine for CI before landing. At that point:

* The tile's ECO had routed its setup round clean in 1 h 56 min (violations
  3,431, 2,115, 98, 17, 8, 8 and 0), with SS setup +15.6 ps and FF hold
  -2.0 ps extracted after it (``reports/6_eco_setup.rpt``). Its hold round
  had placed 30 hold buffers, changed 78 nets and begun its route.
* The top's ECO, in its third attempt, had changed 319 nets in its setup round
  and was in the second pass of that route (3,500 and 2,065 violations after
  the first two).
* The mend and finish stages of both levels, the tile's views, both whole
  ``signoff`` runs and the own checks had not started.

No sign-off figure stands for this run, and the design is not signed off.
The remaining stages are the rest of both ECOs, then the tile's mend, finish
and views, the tile's whole run beside the top's mend and finish, the top's
whole run and the own checks. By the stage times above they need about
3 to 4 h more. The ECO stage keeps no database between its rounds, so both
ECOs start again from their routed databases when the run is resumed. The
mirror lists of the three stopped cells are kept in ``build/*/objects``.

Routed databases
----------------

The route stage's reports of both levels::

    reports/6_route.rpt           detailed route violations 0
    reports/6_route_drc.rpt       empty
    reports/6_route_antennas.rpt  empty

The pictures of the routed databases (before the ECO) were written with
``flow/picture.tcl`` (``PICTURE_SOURCE=build/LEVEL/6_route.odb``) and reduced
to 32 colours as in the finish stage.

.. image:: ../doc/images/release-1_emu_tile_routed.png

.. image:: ../doc/images/release-1_emu_routed.png

The placement pictures ``doc/images/emu_tile_placed.png`` and
``emu_placed.png`` are the ones this run's placement stages wrote.

Resumed run
-----------

A new clone of 9006941 was dated by ``flow/commit_dates.sh`` (206 files at
the time of their last commit), linked to the kept ``build/``, and ``make -n
signoff`` listed only the ECO stages of both levels and what follows them,
and the bump list. ``make signoff`` was started again at 09:56 UTC. Both
ECOs started from their routed databases with the kept mirror lists, and both
repeated the stopped run exactly: the same changed nets (232 at the tile,
319 at the top) and the same violation counts, pass by pass (eco-time-1).

The top's ECO routed its setup round in 1 h 59 min (SS setup -1.7 ps, SS
hold -50.6 ps and FF hold -39.6 ps extracted after it), placed its hold
cells and changed 268 nets. At 12:10, in the first pass of that route, it
was stopped by hand. Its hold route, the mend stage with its own route, the
finish stage, the top's whole run (about an hour) and the own checks could
not end before the session had to land, and a stopped stage keeps nothing.
The tile's stages went on alone to its whole run, and a watcher stopped make
after ``signoff-layouts``, so that it would not build the top's ECO again.

The tile's ECO ended at 14:44 after 4 h 51 min, clean (``reports/6_eco.rpt``)::

    eco nets changed 314
    detailed route violations 0
    setup round nets changed 232 moved 12 violations 0
    hold round nets changed 78 moved 7 violations 0
    closing round nets changed 4 moved 0 violations 0

with SS setup +14.7 ps and FF hold +2.3 ps on its extracted wires
(``reports/6_eco_final.rpt``). The mend stage then found 18 pins over the
slew limit on those wires and changed 23 nets, whose route would have taken
about another hour. The run was stopped at 14:53, in that route, so that the
session could land. The tile's ECO database (``6_eco.odb``) stays in the
kept ``build/``, from which make can resume at the tile's mend stage. The
top must run its ECO again.

No sign-off figure stands for this run. The tile's and the top's whole runs
and the own checks were not reached.

The tile's ECO database, drawn with ``flow/picture.tcl``
(``PICTURE_SOURCE=build/emu_tile/6_eco.odb``) and reduced to 32 colours, is
the latest routed tile:

.. image:: ../doc/images/release-1_emu_tile_eco.png

Second resumption
-----------------

The same clone and kept ``build/`` were used again to take the tile from its
ECO database to its whole run (``make THREADS=7 signoff-tile``, started at
15:56 UTC). The mend stage found the ECO's 18 pins over the slew limit. Its
first attempt stopped in its second pass at a pin without an access point
(``u_queue.g_entry[9].stored[8]$_DFF_P_/SE``), and its second changed 28
nets and routed them clean (397, 175, 3 and 0 violations). The stage took
98 min in all, and no hold endpoint was under zero after it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - mend, two attempts
     - 5,886 s
   * - finish
     - 72 s
   * - views at SS, TT and FF
     - 44, 40 and 39 s
   * - whole run (signoff-tile-9)
     - 21 min

The whole run passed every check but the record (signoff-tile-9): SS setup
+14.7 ps, FF hold +2.3 ps, no pin over the slew limit, 0.75% static drop.

The top's ECO was not resumed with the stage of 9006941. It ran instead with
the ECO of one repair round and a closing round on release-1's routed top
(eco-time-2), and it had not reached the top's mend stage when the session
had to land. The top's mend, finish and whole run and the own checks of
release-1 were not reached, and no flat figure stands for this run.
