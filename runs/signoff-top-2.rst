signoff-top-2: whole sign-off run of the top
============================================

``signoff run signoff/emu.toml -j 6 --record`` on the GDS of top-route-2
(two capped routing passes, no ECO), with the tile of tile-eco-2 merged in,
83 minutes::

    SIGNOFF FAIL emu (not signed off): 22 passed; failed: levels; open: routing,
    ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt,
    faults, record

A first run on the same layout (signoff-top-1, with the tile of tile-route-3
merged in) was stopped during its DRC, once the tile's ECO had given a new
tile GDS. It had failed two checks that the configuration had not yet
prepared for, and both passed in this run after the configuration was
completed::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 106 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 215 crossings with no [[crossing]] entry

The unread inputs are those that the specification ignores (AHB address bits
1:0, ``hsize``, ``htrans[0]``, write data bits 31:8, the upper byte of a
record's source index and bits 127:98 of each record). The crossings are
listed by scheme: synchronizers for the request and acknowledge levels and the
port-open flag, qualified data for the staging registers and the status
snapshot, reset for both raw resets, and ``other`` for the raw core reset's
asynchronous clear of the three port gates, which the reset scheme does not
describe.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure and cause
   * - slack
     - open
     - setup -97.1 ps at SS in the result merge (111 endpoints); hold -53.3 ps
       at SS, -44.6 ps at TT and -43.7 ps at FF at the ``fill_last`` port
       register
   * - electrical
     - open
     - 75 pins over the slew limit at SS, 25 at TT and 28 at FF, worst 391 ps
   * - routing
     - open
     - the router's leftovers of the capped route, mostly end-of-line
       keep-out on M2 (381) and cut spacing on V3 and V4 (74 and 94)
   * - drc
     - open
     - 245 markers in the 404 of 2,016 windows that the deck ran on, M4 and
       V4 spacing and M4 bends most of them, at the router's leftovers
   * - lvs
     - open
     - 48 shorts at the router's leftovers
   * - ir
     - open
     - 2.39% on VDD and 3.37% on VSS against the top's 2%, worst at the
       middle of the spine; the tile's power was not counted (below)
   * - levels
     - fail
     - "no run of its own has judged this GDS"

Every other check passed: bench (666 edges per 1000 cycles), coverage,
gate-level simulation, mutants, equivalence, rtl, structure, crossings,
macros, placement, grid, power, corners, parasitics, clocks, the constraint
checks and the throughput goal.

The tile's own run (signoff-tile-3) had been started four minutes before this
one and was still writing its results when this run read them, so the levels
check found no tile run, and the power and drop checks counted the top's own
10.3 mW without the tiles. The two checks were therefore run again alone
once the tile's run had ended (below). Whole runs of the two levels must be
made one after the other.

The drop along the spine rises from both ends of the die to its middle (VSS
in this run: 9.9 mV in the westmost 100 um, 21.3 mV at x = 300 to 400 um,
1.6 mV in the eastmost 21 um), as if the spine's rails were fed from the ends only, although the
M6 to M7 and M8 to M9 vias over the spine are in place. The cause was not
found in this pass.
