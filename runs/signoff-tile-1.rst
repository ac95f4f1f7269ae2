signoff-tile-1: the first whole sign-off run of the tile
========================================================

``signoff run signoff/emu_tile.toml -j 4`` on the GDS of tile-route-3 (two
routing passes, no ECO), 43 minutes::

    SIGNOFF FAIL emu_tile (not signed off): 22 passed; failed: drc, lvs, record;
    open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults

Every check ran. Those that passed include the bench (666 edges per 1000
cycles), coverage, gate-level simulation (24 of 24), mutants (28 of 30 and 18
of 20), equivalence (with ``scan_en`` low), crossings, power (40.8 mW), static
IR drop, the grid, placement, macros and the constraint checks.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - cause
   * - routing
     - open
     - the 1,875 violations that the two capped passes left
   * - drc
     - fail
     - 44 markers of M4 bends, M4 and M5 spacing and V4 and V5 spacing in
       the 42 windows the deck ran on, at the router's leftovers
   * - lvs
     - fail
     - 75 shorts between nets, and between nets and VDD or VSS, at the
       router's leftovers
   * - slack
     - open
     - setup -196.2 ps at SS (queue read pointer to the loader's operand
       registers); hold -7.7 ps at SS, -23.2 ps at TT and -35.8 ps at FF on
       queue scan paths
   * - electrical
     - open
     - 355 pins over the 320 ps slew limit at SS, worst 609 ps
   * - record
     - error
     - ``runs/signoff.csv`` had no row for the tile yet

The drc, lvs and routing misses come from the capped route and need the
router to finish, which the ECO stage was given (tile-eco-2). Hold is also
missed at TT, a corner the flow does not load, on the same paths as at FF.

The worst setup path shows two causes that an ECO cannot remove. The tile's
register tree carries five delay buffers in series (``delaybuf_16`` to
``delaybuf_20``, about 120 ps at SS), which the tree builder inserted to meet
the clock gates' branches, so the launching queue pointer is clocked at
305 ps and the tile's insertion runs to 392 ps. The data path then decodes a
6-bit read pointer through a 26-way inverter, an AND3 and a buffer with
360 ps of slew into the 40-entry read multiplexer, about 860 ps in all.

The mutant check left four survivors in the tile's own draw. One got a test
and three are explained in mutants-2.
