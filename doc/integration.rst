Integration notes
=================

The engine is delivered as one hardened block, ``emu``, with its eight
``emu_tile`` partitions inside. The chip places it beside the clock generator,
so that ``core_clk`` enters at the southwest corner.

Views
-----

``make`` builds every view from the repository. The final views of each level
are written by its finish and abstract stages.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - tile
   * - GDS (standard cells merged, SRAMs as empty cells of their own name)
     - ``build/emu/6_final.gds``
     - ``build/emu_tile/6_final.gds``
   * - LEF abstract
     - ``build/emu/emu.lef``
     - ``build/emu_tile/emu_tile.lef``
   * - Liberty, one file a corner (SS, TT, FF)
     - ``build/emu/emu_ss.lib`` and so on
     - ``build/emu_tile/emu_tile_ss.lib`` and so on
   * - netlist without physical-only cells
     - ``build/emu/6_final.v``
     - ``build/emu_tile/6_final.v``
   * - SPEF
     - ``build/emu/6_final.spef``
     - ``build/emu_tile/6_final.spef``
   * - SDC
     - ``constraints/emu.func.sdc``, ``constraints/emu.shift.sdc``
     - ``constraints/emu_tile.func.sdc``, ``constraints/emu_tile.shift.sdc``

Each Liberty view is written in a session that loads only its own corner, from
the constraints without ``set_driving_cell``, with the clocks propagated through
the block's own tree. A view's clock arcs therefore carry the block's insertion
delay. The SRAM macros have typical timing only, so every SRAM arc in a view is
an estimate.

Ports
-----

Every port is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and to load
4 fF, and every port switches into or out of a register at the port. The port
budgets of ``doc/interface.rst`` count from the mean clock arrival at the port
registers, which stands 721.5 to 763.8 ps after the ``core_clk`` port at SS
on the extracted layout (run top-eco-1), because the top's flops are delayed
to the tiles' insertion.
The chip's constraints must take that latency into account, for example with a
``set_clock_latency -source`` equal to the block's mean insertion.

The scan ports are timed in ``shift`` with 30% of the period on each side, and
in ``func`` with 10%, because they are held quiet there.
``scan_in[15:0]`` and ``scan_out[15:0]`` run through the tiles, two chains a
tile, and ``scan_in[18:16]`` through the top's own flops (16 and 17 on
``core_clk``, 18 on ``fabric_clk``). The chain lengths and inversions are in
each level's ``reports/scan_chains.txt``. Chains with an odd number of
inversions shift their data inverted.

Power
-----

The supplies are ``VDD`` and ``VSS``. The top's grid ends in M9 straps 1.6 um
wide on a pitch of 10.8 um, which are the block's supply pins. The drop
analysis assumes a VDD and a VSS bump in every 50 x 50 um cell of the die, side
by side across the cell's middle, each with a pad of 16 um square on M9. A pad
feeds every strap of its supply under it, at points 4 um apart along the strap
(``signoff/emu_bumps.toml``, 714 points a supply). The chip's bumps must be at
least as dense and as wide. The static drop budget of 3% a rail is shared as 2% for the
top and 1% inside a tile.

Routing
-------

The top routes signals on M2 to M7 and the tiles on M2 to M6. M8 and M9 carry
only power, and the chip's own signals must not cross the block.
