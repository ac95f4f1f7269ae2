route-steps-1: the router's passes after an ECO
===============================================

Every ECO route of the tile and the top spent most of its time in the
router's first two passes, each over the whole die, however few nets had lost
their wires. In tile-mend-3 the first pass took 17.0 min and the second
17.2 min at 8 threads, and the third 2.3 min; in top-mend-2 each of the first
two took 22.5 min. The router's own schedule runs its first three passes in
incremental mode when the design has routed nets, and in that mode every part
of the die is routed and checked again. From its fourth pass on it works in
marker mode, which leaves out the parts of the die without markers.

A probe on a copy of the final tile (``6_mend.odb`` of tile-mend-3) took the
wires off 16 signal nets of three or more pins and routed them with
``detailed_route -single_step_dr``: one step in incremental mode with the
router's settings for its first pass, then steps with its settings from the
fourth pass on, at 6 threads beside two other runs::

    probe: init 246 s
    probe: incremental step 2041 s, 43 markers
    probe: repair step 0 119 s, 1 markers
    probe: repair step 1 0 s, 1 markers
    probe: repair step 2 35 s, 0 markers

The marker steps took 2.5 min in all and ended with no violation, where the
router's own second pass had taken 17 min on the same die. The incremental
step was slow because the machine was shared; alone at 8 threads it takes
about 17 min, as in tile-mend-3. The ECO and mend stages now route this way
(``route_changes`` in ``flow/eco.tcl``), with the router's marker passes 4 to
34 in the same order and settings. The route's result has not been compared
net by net with the router's own schedule; sign-off's DRC and LVS judge it as
before.

The saving holds only where the first pass leaves few markers. In the tile's
next ECO (tile-eco-8) 147 changed nets left 2,437 markers spread over the
die, and the first marker pass took 25 min, about as long as a whole pass::

    [INFO DRT-0199]   Number of violations = 2437.
    [INFO DRT-0199]   Number of violations = 1277.
    [INFO DRT-0199]   Number of violations = 23.
