stage-times-2: stage times of the restructured flow
===================================================

The flow of this pass lets the two levels overlap and routes less after the
detailed route. The top is built up to its route on views of the tile's tree
stage (top-route-4), its ECO is timed on views of the routed tile, the
global-route stage mends slew before the detailed route (route-slew-1,
tile-route-5), an ECO round that changes nothing keeps its wires, and ECO
routes take one incremental pass and then the router's marker passes
(route-steps-1). ``make signoff`` builds both levels in one make of two jobs.
The times below are from the runs of this pass, the tile at 8 threads and the
top at 7 threads side by side. The tile's synthesis, floorplan, placement and
tree stages were not run again; their times are those of stage-times-1.

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis to tree (stage-times-1 for the tile)
     - 34 min
     - 14 min (floorplan 15 s, grid 99 s, placement 128 s, tree 231 s, repair 173 s)
   * - tile views from the tree stage
     - 49 s (three corners at 4 threads)
     -
   * - first global route and slew list
     - 330 s
     - 78 s
   * - slew mend and global route
     - 838 s
     - 176 s
   * - detailed route
     - 1 h 47 min (6,419 s)
     - 1 h 25 min (5,078 s)
   * - tile views from the route stage
     - 2.2 min
     -
   * - ECO
     - see tile-eco-8
     - see top-eco-6

Up to the routed databases the critical path is the tile's: 34 min to its
tree, 20 min of global routes and 1 h 47 min of detailed route, 2 h 41 min in
all, while the top is routed 2 h 15 min after the start. The ECOs of both
levels then run side by side on the routed tile's views.
