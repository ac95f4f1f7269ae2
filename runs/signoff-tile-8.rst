signoff-tile-8: whole sign-off run on tile-mend-3
================================================

``signoff run signoff/emu_tile.toml -j 7 --record`` on the final tile of
tile-mend-3 (the finish and abstract stages run again on the mended
database), in 18 min::

    SIGNOFF PASS emu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run of ``--only electrical`` on the same layout came first. It found nothing
under the slew row of the tile, which was then removed from
``signoff/pending``::

    fail pending/*: nothing fails under the pending row emu_tile:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-tile-7 (tile-eco-7)
     - signoff-tile-8 (tile-mend-3)
   * - verdict
     - OPEN, 27 passed
     - PASS, 28 passed
   * - setup slack, worst mode and corner
     - +34.7 ps
     - +36.2 ps
   * - hold slack, worst mode and corner
     - +4.5 ps
     - +4.5 ps
   * - pins over the slew limit at SS
     - 28, worst 388.3 ps
     - 0, worst 313.6 ps (``_57701_/A1``)
   * - mean clock arrival at the port registers, SS
     - 217.5 ps
     - 217.5 ps, the farthest register 35.4 ps from it (at most 46.9 ps)
   * - static drop
     - 0.76%
     - 0.76% VDD, 0.60% VSS
   * - power at the workload
     - 39.1 mW
     - 39.1 mW
   * - mutants (all, control)
     - 96.7%, 95%
     - 96.7%, 95%
   * - coverage (lines, branches)
     - 99.2%, 99.2%
     - 99.2%, 99.2%
   * - die area, goal at most 19,150 um²
     - 19,142 um²
     - 19,142 um²

The run's notes are those of signoff-tile-7: the SRAMs' timing is typical
only, so paths through them are estimates; the DRC deck ran on 42 of the
die's 210 windows; the two mutant survivors are those of mutants-3. The
abstract written after the mend is byte for byte the one of tile-eco-7.
