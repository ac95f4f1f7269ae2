top-eco-8: make's retry after a stop at a pin without access
============================================================

``make build/emu/6_eco.odb THREADS=4`` with the ECO stage of commit 9006941,
on the routed top of top-route-4 and the views of the routed tile of
tile-route-5, with the mirror list of top-eco-7 moved aside so that the
stage began without it. This is the first run of make's retry loop on a real
stop.

The first attempt changed 171 nets in its setup round and stopped 21 min into
the route's first pass at the pin that had stopped top-eco-6::

    [ERROR DRT-1231] Pin g_merge\[0\].u_merge_stage.u_south_buffer.g_double.g_entry\[0\].value\[8\]$_DFF_P_/SE does not have access point

make kept the log as ``logs/6_eco_1.log`` and started the stage again::

    DRT-1231 in attempt 1, mirror list build/emu/objects/6_eco_mirror.txt

The second attempt mirrored the flop and changed 176 nets::

    eco: g_merge\[0\].u_merge_stage.u_south_buffer.g_double.g_entry\[0\].value\[8\]$_DFF_P_ mirrored
    eco: setup round changed 176 nets, legalization moved 1 instances

Its first pass went past the place of the stop and had counted 2,198
violations at 80% of the die. The run was then stopped, so that the release
run had the machine to itself (release-1). It shared the machine with that
run throughout, so its times are not those of the stage. No figure of the
ECO's result stands.
