top-route-2: the top rebuilt on the routed tile's views
=======================================================

The top of top-route-1 had been placed and routed against the tile LEF
written after the tile's tree, and its macros check failed once the tile's
views were written again from the routed tile (tile-route-3). The top was
therefore built again from the floorplan on the views of tile-route-3, with
the clock port about 1 um up the west edge and the first trunk repeater 3 um
inside the core (the change that let top-route-1 route). Detailed routing
was again capped at two passes (``DROUTE_END_ITER=1``, 6 threads, 90
minutes)::

    [INFO DRT-0199]   Number of violations = 20128.     (first pass)
    [INFO DRT-0199]   Number of violations = 2055.      (second pass)

The global route had no overflow on any layer (20.5% of the resources used,
780,740 um of wire). Timing on the extracted layout
(``build/emu/reports/6_final.rpt``, finished from the capped route)::

    ss setup wns -97.1 ps tns -3499.3 ps
    ss hold wns -37.3 ps tns -37.3 ps
    ff hold wns -34.4 ps tns -232.6 ps
    tile pin N0 u_tile_0 ss 402.8 ps
    tile pin S3 u_tile_7 ss 413.0 ps
    top flops core_clk ss 12442 pins min 727.3 ps max 768.7 ps spread 41.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-2
   * - router violations after two passes
     - 2,049
     - 2,055
   * - SS setup WNS, extracted
     - -108.7 ps
     - -97.1 ps
   * - SS setup TNS, extracted
     - -8,464 ps
     - -3,499 ps
   * - FF hold WNS, extracted
     - -49.0 ps
     - -34.4 ps
   * - tile clock pins at SS
     - 408.9 to 418.4 ps
     - 402.8 to 413.0 ps
   * - top flops at SS
     - 714 to 762 ps
     - 727.3 to 768.7 ps

The worst setup path is still in the result merge, from the north buffer's
count of stage 3 to the output buffer of stage 2. The worst hold endpoint is
still the fill port's ``fill_last`` register, whose input also feeds the
ready next-state logic.

The ECO stage was started on this database and stopped during its first
routing pass, because a whole detailed route of the top would not have ended
in the time left. Before it was stopped, its repair on the extracted
parasitics had inserted 13 buffers on 37 slew misses and resized 39 cells for
setup (``build/emu/logs/6_eco_stopped.log``); those figures rest on wire-load
estimates for the changed nets and are not results. The GDS, the sign-off run
and the views of this pass are therefore made from the capped route, with the
tile's GDS of tile-route-3 merged in.
