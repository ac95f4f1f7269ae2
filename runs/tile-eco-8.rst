tile-eco-8: tile ECO on the slew-mended route
=============================================

``make build/emu_tile/6_eco.odb THREADS=8`` on the routed tile of
tile-route-5, with the ECO stage of commit 2a94615 (first extraction before
the constraints, rounds that change nothing keep their wires, driver mode
leaving strong drivers alone, routes of one incremental pass and then marker
passes). It ran beside the top's ECO (top-eco-7) at 7 threads.

The routed tile came to the ECO far closer than tile-route-4 had. After
``repair_design``, 22 nets were over the slew limit against 142, and the
setup round changed 147 nets against 829::

    eco: 18 drivers resized, 3 buffers, 1 strong drivers left and 0 port nets spaced of 22 nets over the slew limit
    eco: 2 drivers resized, 1 buffers, 1 strong drivers left and 0 port nets spaced of 4 nets over the slew limit
    eco: setup round changed 147 nets, legalization moved 16 instances

The setup round's route took 1 h 31 min (violations 2,437, 1,277, 23, 3, 3
and 0; passes of 19.0, 29.2, 15.1, 16.8, 1.1 and 8.3 min), against 2 h 32 min
in tile-eco-7. The first pass left its markers all over the die, so the marker
passes were not much quicker than whole ones (route-steps-1). The hold round
placed 8 hold buffers and changed 23 nets.

.. list-table::
   :header-rows: 1

   * - extracted
     - SS setup
     - SS hold
     - FF hold
   * - routed (``reports/6_eco_routed.rpt``)
     - -7.5 ps (TNS -7.5)
     - +19.1 ps
     - +4.2 ps
   * - after the setup round (``reports/6_eco_setup.rpt``)
     - +13.6 ps
     - +16.9 ps
     - +2.7 ps

The hold round's route, the closing round, the mend and finish stages and the
whole ``signoff`` run of this layout had not ended when this record was
written, so no sign-off figure stands for it. The final layout remains
tile-mend-3.
