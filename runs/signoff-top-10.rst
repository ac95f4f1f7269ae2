signoff-top-10: whole sign-off run on rebuild-1's top
=====================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff-top`` on the top of
rebuild-1 after its mend and finish stages, with the tile of
signoff-tile-10, in 45 min at eight threads. Every check passed but the
static drop::

    PASS  slack        36 of 36 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 147 s
    PASS  power        4 of 4 items passed, 364 s
    FAIL  ir           0 of 2 items passed, 572 s
            fail drop/VDD: 2.4208 % (at most 2), 15.3 mV at clkbuf_leaf_67_column_register_root_2_out (377.082, 139.05)
            fail drop/VSS: 2.6054 % (at most 2), 16.4 mV at clkbuf_leaf_67_column_register_root_2_out (377.082, 139.32)
    PASS  lvs          7 of 7 items passed, 609 s
    PASS  coverage     3 of 3 items passed, 621 s
    PASS  gatesim      24 of 24 items passed, 853 s
    PASS  routing      6 of 6 items passed, 874 s
    PASS  rtl          6 of 6 items passed, 1040 s
    PASS  mutants      2 of 2 items passed, 1918 s
    PASS  drc          3 of 3 items passed, 2678 s
    SIGNOFF FAIL emu (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Lock, size, placement, structure, design, equivalence, grid, crossings,
macros, parasitics, corners, bench, constraints, clocks, exceptions, SDC,
levels and goals passed as well. The run wrote its figures to
``runs/signoff.csv`` (setup +1.7 ps, hold +1.5 ps, 324.4 mW, 32,223
synthesized cells). The DRC deck ran on 404 of the die's 2,016 windows,
and 355,415 markers lie in the 16 rules that stock blocks break too. With
the drop listed in ``signoff/pending`` after this run, the verdict of the
same layouts would be SIGNOFF OPEN; that run was not made.

The drop of the top's own grid is 2.42% at VDD and 2.61% at VSS, against the
2% that the plan gives the top of the 3% per rail. top-mend-2 gave 1.29%
(signoff-top-9) at 322.8 mW in all, against 324.4 mW here. The worst node is a
clock leaf buffer at the south edge of the spine above S2. The cause was not
looked into in this run, and the miss stands in ``signoff/pending``
(``emu:ir:drop/*``).

The mutant survivors are those of bench-reset-2 (104 and 110).
