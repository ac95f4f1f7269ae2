Own checks
==========

The ``signoff`` command judges each level on its own, with the tile as an
abstract in the top. The checks below cover what it does not measure. Each
prints ``pass``, ``fail`` and ``note`` lines, exits non-zero on a ``fail``, and
fails when an input, a tool or a section of its results is missing. Each has a
make target that feeds it a bad input and passes only when the check fails.

.. list-table::
   :header-rows: 1

   * - target
     - what it judges
     - bad-input target
   * - ``flat-timing``
     - setup and hold through both levels, SS and FF, ``func`` and ``shift``
     - ``test-flat-checks``
   * - ``clock-report``
     - insertion and skew per tile position, flat, SS and FF, with and
       without derate
     - ``test-flat-checks``
   * - ``metrics``
     - utilization, channel widths, SLVT share, hold-buffer area
     - ``test-metrics``
   * - ``check-scan-shift-tile``, ``check-scan-shift-top``
     - a pattern shifted through every scan chain
     - ``test-check-scan-shift``
   * - ``check-reset-x``
     - no control output unknown after reset (four-state, Icarus)
     - ``test-check-reset-x``

Flat timing
-----------

The design is timed in OpenSTA, which keeps the hierarchy when it links the
netlist, so that the tile SPEF can be read once for each instance
(``read_spef -path u_tile_K``). OpenROAD flattens the netlist when it links it
and cannot do this. The inputs are the top's and the tile's final netlists and
SPEF files (make variables ``TOP_FINAL_NETLIST``, ``TOP_FINAL_SPEF``,
``TILE_FINAL_NETLIST``, ``TILE_FINAL_SPEF``).

Each session times one corner in one mode, because OpenSTA mixes corners that
share a session, and four sessions cover SS and FF in ``func`` and ``shift``
(``make -j 4``, up to 5.5 GB each). The top constraints are read as after the
clock tree, with the clocks propagated from their ports and a derate of 0.95
early and 1.05 late on cells and nets. The SRAMs have a typical view only, so
figures that rest on an SRAM arc are estimates. Every one of the eight worst
slacks must be zero or more. ``build/flat/flat_timing.rpt`` also lists the
worst paths that cross a tile boundary.

A note gives the number of drivers without parasitics. On the layouts of
tile-eco-2 and top-route-2 there were 7,899, and a listing of them
(``report_parasitic_annotation -report_unannotated``) showed only the outputs
of the tree builder's dummy load cells (``clkload*``, 825 in each tile and
1,193 at the top) and the 106 input ports that the design does not read. None
of them drives a net.

Clock report
------------

The sinks are every flop and SRAM clock pin that ``core_clk`` reaches, clock
gates excluded, grouped by tile position (N0 to N3 are ``u_tile_0`` to
``u_tile_3``, S0 to S3 are ``u_tile_4`` to ``u_tile_7``) and the top's own
flops. Arrivals of the rising edge are taken from the ``core_clk`` port at the
southwest corner.

.. list-table::
   :header-rows: 1

   * - figure
     - without derate
     - with derate
   * - min
     - earliest late arrival
     - earliest arrival at 0.95
   * - max
     - latest late arrival
     - latest arrival at 1.05
   * - skew
     - max less min over every group
     - max less min over every group

The derated skew removes no pessimism on the shared part of the tree, so it
bounds the skew from above. Both settings are held to the specification's
limits of 595 ps insertion and 100 ps skew at both corners.

Physical metrics
----------------

``make metrics`` reads the final tile and top databases. Utilization counts
standard cells and SRAMs over the core (tap cells in, filler and decap out),
and is reported rather than judged, since the 53% starting utilization is
checked at placement by ``check-floorplan``. Channels between horizontally
adjacent tiles must be no wider than 12 um. The SLVT share counts cells whose
master ends in ``_SL`` and must be at most 28%. Hold cells are those that the
hold repair inserted, and their area must stay under 10% of the standard-cell
area. Both shares are given for the tile, the top and the whole engine.

Scan shift
----------

The gate-level netlist is simulated in Verilator with ``scan_en`` high and the
resets inactive. Cell models come from the kit's Liberty through Yosys
``read_liberty``, except the clock gate and the SRAM stubs, which are written
here. Every chain is fed a random pattern of the longest chain's length plus 64
bits at once, and every ``scan_out`` bit must equal the input bit of exactly one
chain length earlier, inverted where the chain report says so. Verilator has
two states, so every register starts at a random value, and a bit that depends
on unknown state shows as a mismatch. At the top the tile's chains are traced
from the top's scan ports through each tile instance, whose netlist is built
once as a separate block.
