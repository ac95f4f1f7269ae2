top-eco-1: ECO on the routed top
================================

``make top-eco THREADS=6`` on the capped route of top-route-2, with the
tile's views of tile-eco-2, then the finish stage from ``6_eco.odb``. The
stage extracted the routed top, repaired on the extracted parasitics, took off
every signal wire and routed all nets again (1 hour 55 minutes of detailed
routing)::

    [INFO RSZ-0034] Found 39 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 38 nets.
    [INFO RSZ-0094] Found 112 endpoints with setup violations.
    [INFO RSZ-0051] Resized 39 instances: 11 up, 0 up match, 0 down, 28 VT
    [INFO RSZ-0046] Found 108 endpoints with hold violations.
        0 | ... | -37.315 | -232.615 | u_fill_port.port_last$_DFF_P_/D
    final | ... |   0.658 |    0.000 | u_fill_port.port_last$_DFF_P_/D
    eco: 0 delay cells on 0 hold endpoints
    eco: 447 nets changed

    [INFO DRT-0199]   Number of violations = 19927.
    [INFO DRT-0199]   Number of violations = 2124.
    [INFO DRT-0199]   Number of violations = 1445.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Timing on the extracted layout (``build/emu/reports/6_final.rpt``)::

    ss setup wns -6.9 ps tns -29.9 ps
    ss hold wns 7.9 ps tns 0.0 ps
    ff hold wns -5.5 ps tns -5.5 ps
    tile pin N0 u_tile_0 ss 398.6 ps
    tile pin S3 u_tile_7 ss 408.8 ps
    top flops core_clk ss 12442 pins min 721.5 ps max 763.8 ps spread 42.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - top-eco-1
   * - router violations
     - 2,055
     - 0
   * - SS setup WNS, extracted
     - -97.1 ps
     - -6.9 ps
   * - SS setup TNS, extracted
     - -3,499 ps
     - -29.9 ps
   * - FF hold WNS, extracted
     - -34.4 ps
     - -5.5 ps
   * - slew pins over 320 ps at SS
     - 75
     - 25 (worst 368 ps)

The hold repair inserted nothing. After the slew and setup repairs the
changed nets had no extracted parasitics (EST-0027), and on those estimates
the 108 hold endpoints already read as met, so the delay cells that the stage
adds to leftover hold endpoints were not placed either. The hold figures above
come from the extraction after the new route. The hold repair therefore needs
extracted parasitics for the changed nets (a second extraction before it)
before it can be trusted at the top.

The top's views were written again from this database, each corner in a
session of its own.
