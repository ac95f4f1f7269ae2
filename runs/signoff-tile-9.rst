signoff-tile-9: whole sign-off run on release-1's tile
=====================================================

``signoff run signoff/emu_tile.toml -j 7`` on the tile of release-1 after
its ECO (the two-round stage of commit 9006941) and its mend stage, in
21 min. It is the first whole run on a tile routed with the route stage of
stage-times-2::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.014659, recorded as 0.036244 (within 0.0187)
    SIGNOFF FAIL emu_tile (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check that judges the layout passed. The record check compares the
main figures with ``runs/signoff.csv``, which holds those of tile-mend-3, and
the setup slack of this layout lies 21.6 ps from it, outside the 2% window of
the period (18.75 ps). The run was made without ``--record``, because
release-1's top has not reached its finish stage and this tile is not yet a
final layout. ``make signoff`` now passes ``SIGNOFF_FLAGS`` to both runs, so
that a run on moved layouts can renew the file.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-tile-8 (tile-mend-3)
     - signoff-tile-9 (release-1)
   * - setup slack, worst mode and corner
     - +36.2 ps
     - +14.7 ps
   * - hold slack, worst mode and corner
     - +4.5 ps
     - +2.3 ps
   * - pins over the slew limit at SS, worst
     - 0, 313.6 ps
     - 0, 315.4 ps (``u_queue.g_entry[23].stored[89]$_DFF_P_/SI``)
   * - mean clock arrival at the port registers, SS
     - 217.5 ps
     - 217.4 ps, the farthest register 26.2 ps from it (at most 46.9 ps)
   * - static drop
     - 0.76% VDD, 0.60% VSS
     - 0.75% VDD, 0.55% VSS
   * - power at the workload
     - 39.1 mW
     - 39.2 mW
   * - synthesized cells
     - 42,208
     - 42,350
   * - mutants (all, control)
     - 96.7%, 95%
     - 96.7%, 95%
   * - coverage (lines, branches)
     - 99.2%, 99.2%
     - 99.2%, 99.2%
   * - die area, goal at most 19,150 um²
     - 19,142 um²
     - 19,142 um²

The control mutants are 19 of 20 here at ``-j 7`` and 20 of 20 in mutants-4
at ``-j 1``. The notes are those of signoff-tile-8: the SRAMs' timing is
typical only, so paths through them are estimates, and the DRC deck ran on 42
of the die's 210 windows.
