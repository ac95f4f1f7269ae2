signoff-top-9: whole sign-off run on top-mend-2
==============================================

``signoff run signoff/emu.toml -j 7 --record`` on the final top of
top-mend-2, with the tile views and GDS of tile-mend-3 and after the tile's
whole run signoff-tile-8, in 57 min::

    SIGNOFF PASS emu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two part runs on the same layout came first. ``--only electrical`` found
nothing under the top's slew row, which was then removed from
``signoff/pending``, and ``--only slack`` gave setup +1.4 ps and hold +1.7 ps
before the whole run was started::

    fail pending/*: nothing fails under the pending row emu:electrical: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-8 (top-eco-5)
     - signoff-top-9 (top-mend-2)
   * - verdict
     - OPEN, 27 passed
     - PASS, 29 passed
   * - setup slack, worst mode and corner
     - +1.4 ps
     - +1.4 ps (merge stage 0 to stage 1, SS)
   * - hold slack, worst mode and corner
     - +4.6 ps
     - +1.7 ps (``ahb_hready`` into the AHB slave, FF)
   * - pins over the slew limit at SS
     - 2 (330.5 ps)
     - 0, worst 319.5 ps (``_40513_/Y``)
   * - levels (the tile's whole run)
     - open, following signoff-tile-7
     - pass, signoff-tile-8 is PASS
   * - mean clock arrival at the port registers, SS
     - 551.7 ps
     - 551.7 ps, the farthest register 9.9 ps from it (at most 46.9 ps)
   * - static drop with the tiles' power
     - 1.29%
     - 1.29% VDD, 1.23% VSS
   * - power at the workload
     - 322.8 mW
     - 322.8 mW
   * - mutants (all, control)
     - 100%, 90%
     - 100%, 90%
   * - coverage (lines, branches)
     - 99.2%, 99.2%
     - 99.2%, 99.2%
   * - die area, goal at most 193,200 um²
     - 193,190 um²
     - 193,190 um²

The margins are small. Hold at FF is +1.7 ps after the fabric clock's 75 ps
of hold uncertainty, and the worst slew is 319.5 ps at SS and 319.6 ps at
FF against 320 ps. The run's notes are those of signoff-top-8: the tiles are
timed by their Liberty views, not flat (the flat check is flat-6); the DRC
deck ran on 404 of the die's 2,016 windows; the SRAMs' timing is typical only;
the routing check held the nets with a rule of their own, the two AHB nets
among them, to the LEF's spacing and not to their rule's.
