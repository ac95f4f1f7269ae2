top-last-eco-1: clock cells off rails without a stack, hold margin at the tile outputs
====================================================================================

The top's whole run on rebuild-1 (signoff-top-10) failed on static drop
alone, 2.42% on VDD and 2.61% on VSS against the top's 2% share, and the flat
checks (flat-7) missed hold at FF by 2.0 ps from S1's result registers into
merge stage 1. Both are mended by a last ECO round on the top's routed
database (``flow/emu/6_last_eco.tcl``, ``6_mend.odb`` to ``6_last_eco.odb``),
which the finish stage now reads.

Cause of the drop
-----------------

The worst nodes of signoff-top-10 lie on one rail pair at the south edge of
the spine above S2, and the drop along that rail falls smoothly from x 375 um
to both sides over about 90 um::

    clkbuf_leaf_67_column_register_root_2_out,VDD,M1,377.0820,139.0500,0.614749
    clkbuf_leaf_67_column_register_root_2_out,VSS,M1,377.0820,139.3200,0.016414

The grid was read from the routed database. Over each south tile's pin span
the top's M5 straps start at y 139.567 um, not at 137.137 um as elsewhere, so
the lowest nine rails of the spine there have no M2 to M5 stack. Along those
rails the stacks stand only at x 2 to 29, 132 to 180, 234, 288 to 331, 439
to 488 and 591 to 618 um, which leaves gaps of 54 to 108 um. The floorplan's
tile grids take a halo of 3.24 um on their north side, and pdngen applies the
halo to a mirrored tile's pins in the die's frame, so the south tiles' pins
(at their die-north edge) take that value where the spine halo of 0.54 um was
meant. top-grid-1 fed the two outermost rails but did not see these.

The rail itself carries little current. The leaf buffer of the column
register clock on it drew 8.3 uW in the sign-off's power analysis, about 23
times a gated leaf's 0.36 uW, because its clock runs in every cycle, and
13 uA in the middle of a 108 um rail fed only from its ends fits the
15.3 mV seen.
Twenty more clock buffers, of gated clocks, stood on the same kind of rails.

The grid script is not changed, because the current layouts are not rebuilt
from the floorplan. A new top from the floorplan must give the mirrored tiles
the spine halo on their pin side as well.

The round
---------

1. Every cell that drives a clock net and has a rail with no stack within
   10.8 um (two strap pitches) is moved to the nearest row whose two rails
   have one, at the nearest sites that no other clock cell takes. The clock
   cells are locked while the rest is legalized.
2. Every hold path from a tile output pin with less than 10 ps at FF on this
   level's timing gets an ``HB1xp67`` delay cell at its endpoint while the
   endpoint keeps 60 ps of setup slack. On rebuild-1 the top read the path
   that missed by 2.0 ps flat at +4.3 ps, 6.3 ps apart, and 169 endpoints lay
   under 10 ps, all in the merge stages' north and south buffers.
3. The changed nets are routed, and nets that the extracted wires then put
   over the slew limit are mended as in the mend stage and routed once more.

The first run of the round (steps 1 and 2 only) moved 21 clock cells by 0.27
to 1.35 um, put 169 delay cells in, changed 354 nets and routed them clean in
3,377 s at 8 threads. It left one pin over the slew limit at SS::

    place10151/A                          320.00  323.55   -3.55 (VIOLATED)

``place10151`` is the buffer at the far end of a 91 um net from
``g_merge[2].u_merge_stage.u_out_buffer.g_single.value[13]``, a flop next to
the moved cells. The sign-off's drop check on that layout
(``signoff run --only ir``) gave 1.43% on VDD and 1.33% on VSS, and its
verdict asked for the pending row of the drop to be removed. Flat timing on
it passed every check, hold at FF with +0.2 ps at S3's ``result_data``.
Step 3 was then added, and the round was run again from the same database.
Its first route repeated the first run exactly (763, 374, 22, 4, 4 and 0
violations over the passes).

Results
-------

The second run took 6,725 s at 8 threads. Its slew round resized the flop
and put two buffers beside the loads, changed 7 nets and routed them clean.
The stage's report (``reports/6_last_eco.rpt``)::

    clock cells moved to stacked rails 21
    clock cells on rails without a stack after legalization 0
    delay cells at tile outputs 169 on 169 endpoints
    nets changed 354 moved 11
    slew pins after the first route 1, slew round nets changed 7
    detailed route violations 0
    slew pins after 0
    hold endpoints under zero 0
    tile output endpoints under 10 ps 34

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild-1 after the mend
     - top-last-eco-1
   * - setup at SS, top's own timing
     - +1.7 ps
     - +0.7 ps
   * - hold at FF, top's own timing
     - +1.4 ps
     - +2.0 ps
   * - static drop, VDD and VSS
     - 2.42%, 2.61% (signoff-top-10)
     - 1.43%, 1.33% (signoff-top-11)
   * - flat hold at FF
     - -2.0 ps (flat-7)
     - +0.2 ps (flat-8)
   * - flat setup at SS
     - +1.7 ps (flat-7)
     - +0.7 ps (flat-8)
   * - routing check of the whole run
     - pass (signoff-top-10)
     - 2 M6 spacing markers at the clock trunk (signoff-top-11)

The worst VDD node is now a slew buffer of the route stage on another rail
without a stack (``slew_mend_17114267`` at 512.08, 137.43 um, 9.0 mV), and
the worst VSS node a column register at 383.91, 139.32 um (8.4 mV). The
round moves clock cells only, so such rails still carry logic.

What failed or went unchecked. The whole run on this layout (signoff-top-11)
found two M6 spacing markers between the clock trunk's wire
``clock_trunk_2_out`` and the wires of
``g_merge[1].u_merge_stage.south_data[73]``, which got a delay cell in this
round, and of ``net10780``. The round's own route reported none. They stand
in ``signoff/pending`` and were not routed again in this run. The margin
query of step 2 ran on the extracted wires from before the moves of step 1,
and 34 tile-output endpoints in merge stages 1 and 3 stayed under 10 ps.
Flat hold at S3's result registers is +0.2 ps (flat-8). The grid script is unchanged, so the
rails without a stack remain.
