tile-mend-2: slew mend with a second route in the same session
=============================================================

``make build/emu_tile/6_mend.odb THREADS=8`` with commit 4426559, in which a
route that stops at a pin without an access point mirrors that pin's cell in
its row and routes again in the same session. The stage made the same
changes as tile-mend-1 and stopped at the same pin after the same 12 min::

    [ERROR DRT-1231] Pin u_queue.g_entry\[6\].stored\[76\]$_DFF_P_/SE does not have access point
    eco: u_queue.g_entry\[6\].stored\[76\]$_DFF_P_ mirrored after DRT-1231, route started again

The second route ran its first two passes in full (442 and 185 violations,
17 min each), brought the count to 149 in four more, and then ran the
remaining 58 passes in no time at all, with 149 violations left::

    [INFO DRT-0199]   Number of violations = 149.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    Short               26      1     23      0     10      0      9
    eolKeepOut          18      0     18      0      9      0      3

Nearly all of them are shorts and end-of-line spacing between the new nets of
the mend (``slew_mend_net_98182`` and the eight nets of the new buffers) and
nets that were already routed. A router that has stopped once in a session
does not work on its markers again, so the route after such a stop runs in a
session of its own: the stage now lists the cell and ends, and make runs the
stage again, which mirrors the listed cells before its route (commit
fe4cb48). The database written by this run was not used.

The extracted timing of this run shows what the mend does to the net, though
its wires are not clean::

    slew pins before 28
    slew pins after 0
    hold endpoints under zero 0

Setup at SS (+41.7 ps) and hold at FF (+0.4 ps) stayed as after tile-eco-7.
