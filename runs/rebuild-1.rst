rebuild-1: both levels laid out again with the register-interface change
=========================================================================

Commit 369a9a2 changed the register interface and the status handshake at
the top. Both levels were built from a clean ``build/`` with the flow of
commit 266572e, side by side (``make THREADS=7 tile-early tile-routed
signoff-tile`` and ``make THREADS=6 top-route``, then the top's ECO once the
tile's routed views existed). The tiles' RTL did not change.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - tile (s)
     - top (s)
   * - synthesis
     - 25
     - 11
   * - floorplan, power grid
     - 13, 21
     - 13, 94
   * - placement
     - 128
     - 116
   * - clock tree (tree and repair at the top)
     - 131
     - 182, 173
   * - slew on the global route, global route
     - 320, 347
     - 104, 166
   * - detailed route
     - 6,306
     - 5,928
   * - ECO repair stage
     - 6,684
     - 5,635
   * - ECO closing stage
     - 3,878
     - 5,111 (one start again after DRT-1231)
   * - mend
     - 3,069
     - 3,967
   * - finish and three views
     - 58 + 97
     - 66 (finish)

The tile repeated release-1 exactly at each stage that both ran: the routed
clock report (153.3 to 223.6 ps at SS, 1,203 clock cells), the extracted
timing before the ECO (SS setup -17.7 ps, FF hold -0.2 ps), the repair
round (298 nets, 12 instances moved, no violation after its route), the
closing round (14 nets) and the mend (5 slew pins, 8 nets). After the mend
the tile reads SS setup +15.7 ps and FF hold +4.2 ps on its extracted wires.
Both global routes ended with no overflow.

.. list-table::
   :header-rows: 1

   * - top, extracted
     - SS setup WNS, TNS
     - FF hold WNS, TNS
   * - global route (estimated)
     - -19.8 ps, -349.1 ps
     - +0.6 ps, 0
   * - routed, before the ECO
     - -39.8 ps, -1,143.4 ps
     - -15.1 ps, -140.0 ps
   * - after the repair round (443 nets)
     - -18.1 ps, -33.7 ps
     - +1.1 ps, 0
   * - after the closing round
     - -22.3 ps, -37.2 ps
     - +1.5 ps, 0
   * - after the mend
     - +1.7 ps, 0
     - +1.4 ps, 0

The top's closing stage stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place11428/Y' and net 'net11428' at grid (290415, 158175): found route to 1 pins, expected 7

The net's guides in the repaired database join every pin. The stop stayed
when the net was held with ``set_dont_touch`` (commit a41d3e6), when it was
routed again after the first stop by reconnecting one load and closing and
opening the incremental global route (commit a41d3e6 as changed), when its
guides were deleted before the global route was opened, and in a repair
without buffering. A probe that routed the net again before any repair got
through, but the same step after a stopped repair did not, and the cause
was not found. A repair without buffer removal after the stop passed the
net (+1.4 ps estimated in a probe on the same database). The closing round now runs the setup repair a
second time without buffer removal after RSZ-0074 (commit 7df92c8). That
change touches ``flow/6_eco.tcl``, which the tile's closing stage also runs.
The tile's stage did not meet RSZ-0074, so its result stands, and its
database was kept rather than built again.

The closing round changed 63 nets (9 instances moved). Its route stopped
once at a pin without an access point::

    [ERROR DRT-1231] Pin g_merge\[0\].u_merge_stage.u_south_buffer.g_double.g_entry\[0\].value\[169\]$_DFF_P_/SE does not have access point

and the second start, with that flop mirrored, routed clean. The repair had
estimated +1.4 ps, but on the extracted wires two clock-gate enables of the
edge port stay under zero at SS (-22.3 ps and -14.9 ps)::

    628.5 ^ u_apply_handshake.apply_halt$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    730.2 v place11428/Y (BUFx8_ASAP7_75t_SL)
    846.8 v place11426/Y (BUFx12f_ASAP7_75t_SL)
    ...
   1356.5 ^ u_edge_port.u_entry1_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    -22.3   slack (VIOLATED)

The flop sits in the second column's clock region and its net runs 135 um
of M4 west to ``place11426``, 116.6 ps with the buffer, which is the net that
the repair could not buffer. The mend stage now puts a buffer halfway along
the longest wire of each setup path under zero (commit 3ccf2a1). On
this database it placed one buffer for ``place11426`` and ``_43039_`` (69 ps
of wire) and mended two slew pins, 9 nets in all. The tile's mend stage
found no setup path under zero, so its result stands.

The mend stage took 3,967 s. Its route of the 9 nets was clean after four
passes (131, 62 and 0 violations), no hold endpoint was under zero
afterwards, and on its extracted wires the top reads SS setup +1.7 ps and FF
hold +1.4 ps with no pin over the slew limit::

    ss setup wns 1.7 ps tns 0.0 ps
    ss hold wns 19.3 ps tns 0.0 ps
    ff setup wns 192.6 ps tns 0.0 ps
    ff hold wns 1.4 ps tns 0.0 ps

The finish stage took 66 s. The flat checks are flat-7 and the top's whole
run is signoff-top-10. The pictures of both levels in ``doc/images``
(``emu_routed.png``, ``emu_tile_routed.png``) are of this run's finished
layouts.
