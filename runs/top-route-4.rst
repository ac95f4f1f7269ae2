top-route-4: the top built on the tile's tree-stage views
=========================================================

``make build/emu/6_route.odb THREADS=7`` with the flow of commits efa27d7 to
b3b03dc. For the first time the top did not wait for a routed tile: it was
floorplanned, placed, given its tree and routed on views written from the
tile's tree stage (``make tile-early``, the tile's ``5_cts.odb`` of
tile-route-4). The abstract written from the tree stage is byte for byte the
final one. The tile's tree report, written again by the current clock report
script on the same database, gives 159.9 to 215.3 ps at SS against 148.8 to
208.0 ps on the final tile of tile-mend-3, so the top's tree stage matched its
flop groups to 187.6 ps, 9 ps after the final tile's middle. The ECO's clock
step corrects that on extracted wires.

The stages took 15 s (floorplan), 99 s (grid), 128 s (placement), 231 s
(tree), 173 s (repair after the tree), 78 s (first global route and slew
list), 176 s (slew mend and global route) and 5,078 s (detailed route), about
1 h 56 min in all beside the tile's route at 8 threads.

The first global route put 379 pins over the 320 ps limit, 311 of them tile
inputs on the spine's buses. The mend resized 167 drivers and added 326
buffers in 169 nets::

    eco: 167 drivers resized, 326 buffers, 0 strong drivers left and 0 port nets spaced of 169 nets over the slew limit
    route: 379 pins mended, 0 port nets spaced, legalization moved 37 instances

.. list-table::
   :header-rows: 1

   * - global route, on the tile's tree-stage views
     - SS setup
     - SS hold
     - FF hold
   * - before the slew mend (``6_1_1_groute.rpt``)
     - -28.5 ps (TNS -475.1)
     - -67.9 ps
     - -54.4 ps
   * - after it (``6_1_groute.rpt``)
     - -32.6 ps (TNS -843.8)
     - -68.7 ps
     - -54.1 ps

The hold figures are the ``fill_kind`` port registers, which the repair
after the tree left at -52.1 ps at FF (RSZ-0064) because the same inputs feed
paths with little setup slack. The ECO's hold mend gives such pins delay
cells. The global route had no overflow, and the detailed route ended clean
in five passes (19,861, 1,797, 1,152, 18 and 0 violations) in 1 h 20 min.
