top-mend-1: hard spacing on the two AHB nets
============================================

``make build/emu/6_mend.odb THREADS=7`` with commit 4426559 on the routed
database of top-eco-5. Both AHB nets over the slew limit are driven by ports,
so the mend gave each the port rule (one free track beside it on every
layer) with the rule's hard-spacing flag set, took off their wires and routed
them again. In top-eco-5 the same rule without the flag was not held::

    mend: 2 pins over the slew limit on the ECO's extracted wires
    eco: 0 drivers resized, 0 buffers and 2 port nets spaced of 2 nets over the slew limit on extracted wires
    mend: 2 nets changed, legalization moved 0 instances

Before it, a trial on a copy of the ECO's database set the same flag and
routed the two nets at four threads. Its first pass ended with one
violation after 39 min, and it was stopped in its second pass to run this
stage instead, with no database written. The route took 45 min in two
passes over the whole die (1 and 0 violations). On the extracted wires no pin is over the slew limit, so the
router holds a hard rule. The two nets now run apart, and ``ahb_hwdata[3]``
loads its port with 10.3 fF in all at FF, where it had carried about 20 fF of
coupling alone (top-eco-5).

The faster net broke hold at FF into four staging registers of the AHB slave
that ``ahb_hwdata[3]`` feeds through its input buffer::

    u_ahb_slave.staging_scale[91]$_SDFFE_PN0P_/D   -10.0 ps
    u_ahb_slave.staging_scale[123]$_SDFFE_PN0P_/D   -6.8 ps
    u_ahb_slave.staging_scale[27]$_SDFFE_PN0P_/D    -4.8 ps
    u_ahb_slave.staging_shift[3]$_SDFFE_PN0P_/D     -2.0 ps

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
   * - after the mend (``reports/6_mend_final.rpt``)
     - -10.4 ps
     - +23.2 ps
     - -10.0 ps (TNS -23.7)
     - 0

The stage's own SS setup figure of -10.4 ps is the one that the finish stage
of top-eco-5 gave on the tile views of tile-eco-7, while the whole run on the
same layout (signoff-top-8) measured +1.4 ps. The mend does not change it.

Fix: the mend stage now times hold on its own extracted wires after its
route, gives each endpoint under zero delay cells and routes once more
(commit 8d69e1e, run top-mend-2). The database written by this run was not
used.
