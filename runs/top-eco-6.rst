top-eco-6: top ECO stopped at a pin without access point
========================================================

``make build/emu/6_eco.odb THREADS=7`` on the routed top of top-route-4,
timed on the views of the routed tile of tile-route-5 (``make tile-routed``),
with the ECO stage of commit 2a94615. The clock step found every flop group
within 11.6 ps of its target (the routed tile's insertion middle is 179.1 ps
at SS) and moved no delay buffer. The slew mend put buffers on 12 scan enable
nets, and the setup round changed 171 nets. Twelve minutes into the route the
router stopped::

    [ERROR DRT-1231] Pin g_merge\[0\].u_merge_stage.u_south_buffer.g_double.g_entry\[0\].value\[8\]$_DFF_P_/SE does not have access point

This is the stop that the mend stage already handles for the tile
(tile-mend-1, tile-mend-3): the ECO stage now keeps a mirror list of its own
(``objects/6_eco_mirror.txt``), writes the stopped cell to it, mirrors the
listed cells in their rows before its route, and make runs it again. The run
after this one (top-eco-7) was started with the list holding this cell, in
the form that the stage writes, so the stage's own writing of the list and
make's loop again did not run on a real stop.

Extracted before any repair, on the routed tile's views::

    ss setup wns -42.4 ps tns -609.5 ps
    ss hold wns -53.7 ps tns -97.9 ps
    ff setup wns 177.3 ps tns 0.0 ps
    ff hold wns -42.9 ps tns -235.8 ps

The hold misses are the ``fill_kind`` port registers, as after the tree.
