mutants-2: mutant check at the tile level
=========================================

The first whole tile run (``signoff run signoff/emu_tile.toml``, run
signoff-tile-1) drew its mutants from the tile's own modules and left four
survivors, against the three of the top's draw (mutants-1). The bench then
gained one check, and the mutant check was run again alone
(``--only mutants -j 2``, 1,046 s).

.. list-table::
   :header-rows: 1

   * - draw
     - signoff-tile-1
     - after the new check
     - bar
   * - all modules
     - 28 of 30
     - 29 of 30
     - 85%
   * - control logic
     - 18 of 20
     - 18 of 20
     - 70%

The reload run now also applies settings at shifts 28 to 31 with SiLU
bypassed and scales over the whole range, and sends short segments after
each apply. At these shifts every product rounds to zero, so every sum must
be zero, and a negative product rounded down to -1 shows as a negative sum.
SiLU is bypassed because its table maps -1 to 0 as well. The drain's rounding
carry mutant (bit 28 of ``scaled_low & rounding`` stuck at 0) is caught::

    BENCH FAIL: unexpected result dst 0360 sums 0 0 -2 0 -1 0 -1 0 -2 0 0 0 0 0 -1 0

Three mutants still survive. No port-level test was found for them. The
reasons below were worked out from the RTL and not proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test catches it
   * - ``emu_tile_reduce``, ``emit_busy``
     - ``op_close`` stuck at 1, so every op holds the issue for one cycle
     - an op that emits a result waits one more cycle only when the
       reduction has fallen a whole window behind, which needs a backed-up
       result port; sums, flags and a tile's result order are unchanged, and
       the specification leaves result latency free (20 rounds of stalling
       the result port gave 801 results, cycle for cycle the same)
   * - ``emu_tile``, ``edge_read``
     - the read report register loses its synchronous reset
     - a stale read report can leave the tile only in the second cycle of
       the tile's reset, while the column's report register is still held in
       reset by the top; the specification's minimum reset is 16 cycles
   * - ``emu_tile_reduce``, quarter 2 carry gate
     - the carry register of quarter 2 is also written when a result leaves
     - for a flush the value written is the carry itself, and after a close
       the stale value is never read, because a carry is read only while a
       segment is open and the op that opened it wrote all four quarters

The bench's twelve runs took 62 s on the loaded machine against the 40 s
that the sign-off command advises, as before the change. The gate-level and
coverage checks were not run again for this change alone.
