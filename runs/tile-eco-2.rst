tile-eco-2: ECO on the routed tile, every net routed again
==========================================================

``make tile-eco THREADS=8`` on the routed tile of tile-route-3, with the stage
as changed after tile-eco-1: the repairs on the extracted parasitics are kept
and every signal wire is taken off before detailed routing. The repairs were
the same as in tile-eco-1 (65 buffers on 111 slew misses, 42 cells resized for
setup, 46 hold buffers, 852 changed nets). This run's log lost its first part
when a second make started the same stage by mistake and was stopped at once,
so those lines are quoted from tile-eco-1, whose stages up to the route were
the same.

The router finished with no violation after seven passes, in 2 hours 15
minutes in all::

    [INFO DRT-0199]   Number of violations = 21204.
    [INFO DRT-0199]   Number of violations = 2322.
    [INFO DRT-0199]   Number of violations = 1623.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Timing on the extracted layout (``build/emu_tile/reports/6_final.rpt``)::

    ss setup wns -17.5 ps tns -106.6 ps
    ss hold wns 23.5 ps tns 0.0 ps
    ff hold wns -4.3 ps tns -4.3 ps
    insertion ss flops 10387 pins min 280.9 ps max 388.3 ps spread 107.4 ps
    hold cells 2043, 208.5 um2 of 8029.5 um2 standard cells, 2.6%
    slvt 2105 of 47959 cells, 4.4%

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-3
     - tile-eco-2
   * - router violations
     - 1,875
     - 0
   * - SS setup WNS, extracted
     - -196.2 ps
     - -17.5 ps
   * - SS setup TNS, extracted
     - -5,150 ps
     - -107 ps
   * - FF hold WNS, extracted
     - -35.8 ps
     - -4.3 ps
   * - insertion at SS, flops
     - 282.9 to 391.6 ps
     - 280.9 to 388.3 ps

The LEF written from this database is the same as the one from tile-route-3,
against which the top was built (top-route-2), so the top needs no new
placement. Its Liberty views differ and were written again, each corner in a
session of its own.

What is left is timing that a repair on the routed tile could not reach: the
queue read pointer's decode into the loader (-17.5 ps at SS) and a few hold
paths at FF, together with the clock tree's depth (see signoff-tile-1). A
second ECO round would cost another whole detailed route and was not run.
