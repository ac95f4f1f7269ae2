signoff-top-4: whole sign-off run of the top after its ECO
==========================================================

``signoff run signoff/emu.toml -j 6 --record`` on the GDS of top-eco-1, with
the tile of tile-eco-2 merged in, after the tile's own run (signoff-tile-3)
had ended, 73 minutes::

    SIGNOFF OPEN emu (not signed off): 25 passed; open: ir, slack, electrical,
    levels; not applicable: frozen, antenna, rebuilt, faults, record

A run on top-route-2 with the completed configuration (signoff-top-3) was
stopped during its mutant check, once the ECO had given a routed top without
violations.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-top-2 (top-route-2)
     - signoff-top-4 (top-eco-1)
   * - routing
     - open, the capped route's leftovers
     - pass
   * - drc
     - open, 245 markers in 404 windows
     - pass
   * - lvs
     - open, 48 shorts
     - pass
   * - slack
     - open, setup -97.1 ps at SS, hold -53.3 ps at SS and -43.7 ps at FF
     - open, setup -6.7 ps at SS (4 endpoints in merge stage 0), hold -4.6 ps
       at FF (4 endpoints, ``fill_last`` port register)
   * - electrical
     - open, 75 slew pins at SS, worst 391 ps
     - open, 25 slew pins at SS and 7 at FF, worst 368 ps
   * - ir
     - open, 2.39% and 3.37% without the tiles' power
     - open, 2.88% on VDD at ``u_tile_0`` and 3.36% on VSS in the middle of
       the spine, with the tiles' power (336.5 mW in all)
   * - levels
     - fail, the tile's run was still being written
     - open, because the tile's run is open

Every other check passed: bench (666 edges per 1000 cycles), coverage,
gate-level simulation, mutants, equivalence, rtl, structure,
crossings, macros, placement, grid, power, corners, parasitics, clocks, the
constraint checks and the throughput goal.

The drop along the spine rises from both ends of the die to its middle, as
in signoff-top-2, although the vias from M9 down to M5 over the spine are in
place. The cause was not found in this pass.
