tile-mend-1: slew mend on the routed tile, stopped by the router
================================================================

``make build/emu_tile/6_mend.odb THREADS=8`` with the new mend stage of
commit 456d18e (``flow/6_mend.tcl``) on the routed database of tile-eco-7.
The stage reads the ECO's database, extracts it, and gives each net that the
extracted wires still put over the slew limit its stronger driver and a
buffer beside each 20 um square of its loads. On the tile that is the one
test enable net of the queue's clock gate copies::

    mend: 28 pins over the slew limit on the ECO's extracted wires
    eco: 1 drivers resized, 8 buffers and 0 port nets spaced of 1 nets over the slew limit on extracted wires
    mend: 18 nets changed, legalization moved 2 instances

The BUFx6f that the ECO's closing round had put at the driver became a
BUFx16f, and it now drives eight BUFx6f, one beside each group of loads. The
router's first pass stopped after 12 min 29 s::

    Completing 30% with 93 violations.
    [ERROR DRT-1231] Pin u_queue.g_entry\[6\].stored\[76\]$_DFF_P_/SE does not have access point

The pin is the scan enable of an SDFHx1 at (31.698, 17.820) um. Its net
(``net6024``) was not among the 18 changed nets, and no new or moved cell
stands near it: the new buffers lie at 32 um and above, and the two cells
that legalization moved lie near x = 79 um. The kit's pin access, run alone
on the ECO's database (``pin_access``), gives every signal pin of the tile a
preferred access point. The router therefore fails on a pin that it reaches
when it rips up a net near its own markers, not on a pin that has no access.
tile-eco-6 stopped the same way, at the scan enable pin of another SDFHx1 of
the array.

Fix: the route of the ECO and mend stages now catches this stop, mirrors the
named cell in its row, takes the wires off its nets and routes again, at
most three times (commit 4426559). No database was written.
