signoff-tile-3: whole sign-off run of the tile after its ECO
============================================================

Two whole runs of ``signoff run signoff/emu_tile.toml`` were made on the GDS
of tile-eco-2. The first (signoff-tile-2, ``-j 5 --record``, 28 minutes)
wrote the tile's figures to ``runs/signoff.csv`` and failed only because the
pending list still held the routing row of tile-route-3, under which nothing
failed any more::

    FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row emu_tile:routing: remove the row
    SIGNOFF FAIL emu_tile (not signed off): 24 passed; failed: routing; open: slack, electrical

The row was removed and the run repeated (``-j 4``, 37 minutes)::

    SIGNOFF OPEN emu_tile (not signed off): 26 passed; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - check
     - signoff-tile-1 (tile-route-3)
     - signoff-tile-3 (tile-eco-2)
   * - routing
     - open, 1,875 router violations
     - pass
   * - drc
     - fail, 44 markers in 42 windows
     - pass
   * - lvs
     - fail, 75 shorts
     - pass
   * - slack
     - open, setup -196.2 ps at SS, hold -35.8 ps at FF
     - open, setup -17.5 ps at SS (13 endpoints), hold -4.3 ps at FF (1 endpoint)
   * - electrical
     - open, 355 pins over the slew limit at SS, worst 609 ps
     - open, 183 pins at SS, 32 at TT and 15 at FF, worst 551 ps
   * - record
     - error, no row yet
     - pass, within 2% of ``runs/signoff.csv``
   * - mutants
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - IR drop (tile share 1%)
     - 0.59% VDD, 0.56% VSS
     - 0.59% VDD, 0.56% VSS

Every other check passed in both runs: bench (666 edges per 1000 cycles),
coverage (99.2% of lines and branches), gate-level simulation, equivalence,
rtl, crossings, power (40.8 mW), grid, placement, macros, corners,
parasitics, clocks and the constraint checks.

The worst slew pins (``_69226_/B`` and ``_69382_/B``) and the setup endpoints
lie on the queue read pointer's decode into the loader's operand registers.
The hold miss is the fill data register into an SRAM write data pin at FF.
