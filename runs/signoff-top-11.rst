signoff-top-11: whole sign-off run on the top after its last ECO round
=====================================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff-top`` on the top of
top-last-eco-1 after its finish stage, with the tile of signoff-tile-10, in
about 50 min at eight threads. The drop's row had been taken out of
``signoff/pending`` before the run, because an earlier part run on the
first layout of the round (``--only ir``) had passed the drop and failed
only on the row that no longer had a miss under it. Every check passed but
routing::

    PASS  electrical   13 of 13 items passed, 288 s
    PASS  slack        36 of 36 items passed, 291 s
    PASS  power        4 of 4 items passed, 455 s
    PASS  lvs          7 of 7 items passed, 568 s
    PASS  ir           2 of 2 items passed, 726 s
    FAIL  routing      5 of 6 items passed, 930 s
            fail rules/Metal_Spacing/M6: 2 in .../signoff/emu/routing/violations.txt: clock_trunk_2_out and g_merge[1].u_merge_stage.south_data[73] at 244.168 155.696 um, clock_trunk_2_out and net10780 at 243.564 155.888 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 2094 s
    PASS  drc          3 of 3 items passed, 2990 s
    SIGNOFF FAIL emu (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

Lock, size, placement, structure, design, crossings, equivalence, grid,
parasitics, corners, macros, bench, constraints, clocks, exceptions, SDC,
coverage, RTL, levels and goals passed as well. The run wrote its figures to
``runs/signoff.csv``: setup +0.7 ps at SS, hold +1.3 ps at FF, 324.4 mW,
7,315.3 um² of cells. The drop is 1.43% at VDD (9.0 mV at
``slew_mend_17114267``, 512.08, 137.43 um) and 1.33% at VSS (8.4 mV at 383.91,
139.32 um), against 2.42% and 2.61% on signoff-top-10. The DRC deck ran on
404 of the die's 2,016 windows, and 355,668 markers lie in the 16 rules
that stock blocks break too.

The two routing markers lie on M6 beside the clock trunk between columns 1
and 2. ``g_merge[1].u_merge_stage.south_data[73]`` got a delay cell in the
last ECO round, and ``net10780`` is a neighbour on the edge bus. The round's
route reported no violation, and signoff-top-10 passed the same check on the
layout before the round. The markers are listed in ``signoff/pending``
(``emu:routing:rules/Metal_Spacing/M6``) and were not mended in this run.
A part run of the routing check with that row in place
(``signoff run --only routing`` with its own output folder) marks the item
open, so the whole run would give SIGNOFF OPEN on these layouts. That whole
run was not made.

The mutant survivors are those of bench-reset-2 (104 and 110).

In the same session the tile's early run (``signoff run --early`` on
``build/emu_tile/4_1_global_place.odb``, its own output folder) was tried
again with signoff 1.6d. It still fails the two func setup exceptions on the
scan ports, which the ``tool:`` row in ``signoff/pending`` describes, and
gives SIGNOFF PARTIAL with 4 passed.
