top-mend-2: hard spacing on the two AHB nets, then a hold round
===============================================================

``make build/emu/6_mend.odb THREADS=7`` with the mend stage of commit 8d69e1e
on the routed database of top-eco-5, timed on the tile views of tile-eco-7.
The stage's first round is that of top-mend-1: the two AHB nets over the
slew limit take the port rule with its hard-spacing flag and are routed
again, in 45 min (two passes over the whole die, 1 and 0 violations). Its
new hold round then timed the extracted wires::

    mend: 4 hold endpoints under zero after the slew mend
    eco: 4 delay cells on 4 hold endpoints
    mend: hold round changed 8 nets, legalization moved 0 instances

The four staging registers behind ``ahb_hwdata[3]`` each got one HB4xp67
before their D pin, and the second route took another 45 min (1 and 0
violations). The stage took 1 h 40 min (5,999 s)::

    slew pins before 2
    nets changed 2 moved 0
    hold round nets changed 8 moved 0
    detailed route violations 0
    slew pins after 0
    hold endpoints under zero 0

.. list-table::
   :header-rows: 1

   * - extracted, on the tile views of tile-eco-7
     - SS setup
     - SS hold
     - FF hold
     - pins over the slew limit
   * - top-eco-5 (``reports/6_mend_routed.rpt``)
     - -10.4 ps
     - +23.2 ps
     - +4.6 ps
     - 2
   * - after the slew round (top-mend-1)
     - -10.4 ps
     - +23.2 ps
     - -10.0 ps
     - 0
   * - final (``reports/6_mend_final.rpt``)
     - -10.4 ps
     - +23.2 ps
     - +0.9 ps
     - 0

The stage's own SS setup figure is explained in top-mend-1. Both routes
spent nearly all their time in the router's two passes over the whole die,
for 2 and 8 changed nets. The run used the stage before the mirror list was
added (commit fe4cb48), which changes nothing when the router does not stop.
The finish stage of this layout merged the tile GDS of tile-mend-3. Its
report begins::

    ss setup wns -10.4 ps tns -10.4 ps
    ss hold wns 23.2 ps tns 0.0 ps
    ff setup wns 172.6 ps tns 0.0 ps
    ff hold wns 0.9 ps tns 0.0 ps

The whole run on this layout, on the views of tile-mend-3, is signoff-top-9.
