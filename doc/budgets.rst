Port and tile budgets
=====================

Each tile port is driven from a register and captured in a register on the
other side of the tile edge. Inputs come from the column registers in the
spine, and outputs go to spine registers of the same column (the merge stage
and the credit and read counters). No combinational path crosses a tile edge.
Each boundary path therefore splits into a spine side and a tile side, and one
tile SDC holds in all eight positions. Port delays count from the mean clock
arrival at the port registers (``at_mean_arrival core_clk``), which is the
ideal clock edge until the clock tree is built.

Longest spine wire
------------------

A tile is about 124 um wide, and its pins lie on the spine-side edge. The
column registers of column ``k`` serve tile ``k`` above the spine and tile
``k+4`` below it, and they are placed in the 37 um of spine between the two.
The longest wire from a column register to a tile pin therefore runs the full
width of the tile edge and across the spine, about 124 + 37 = 160 um.

The path over that wire was estimated with OpenSTA at SS on LVT cells, with
the wire on M4 at the platform's 20.3 ohm/um and 0.189 fF/um. The launching
register drives an inverter and a ``BUFx4f`` into the wire, and a ``BUFx2``
receives it at the far end.

================================================  ======
part of the boundary path at SS                   ps
================================================  ======
``DFFHQNx1`` clock to output and inverter         63
``BUFx4f``, 160 um of M4, ``BUFx2``               121
``SDFHx1`` setup                                  28
skew between spine and tile registers             20
5% late derate on the 184 ps of cells and wire    9
``core_clk`` setup uncertainty                    30
total                                             271
================================================  ======

The whole path needs 271 ps of the 937.5 ps period. The 20 ps of skew is the
share that the clock distribution allows between the top's flops and a tile's
flops.

Tile share
----------

The spine side of each port is given 60% of the period and the tile keeps
40%. The larger share goes to the spine because it carries the long wire and
any detour around a tile corner, while the tile side holds only the stub from
the pin to the tile's port register. All tile ports except ``core_clk`` have
the same budget.

=======  ========  ===============================  ======================
mode     period    input and output delay, max      input and output
                                                    delay, min
=======  ========  ===============================  ======================
func     937.5 ps  562.5 ps                         0
shift    10 ns     6 ns                             0
=======  ========  ===============================  ======================

An input then leaves the tile 375 ps, less 30 ps of uncertainty, for its port
buffer, the stub to the input register and that register's 28 ps of setup. An
output has the same 345 ps for its register's clock to output and the stub to
the pin. On the longest wire the spine side uses 213 ps of its 562.5 ps
(launch, wire, skew and derate), which leaves about 350 ps for detours and
repeaters.

A minimum delay of 0 lets a tile input change right at the mean clock edge.
The top meets that with margin, because a spine register clocked 20 ps early
still has 31 ps of clock to output at FF.

Each tile input is driven by ``BUFx2_ASAP7_75t_R`` and each output is loaded
with 4 fF, the same figures as at the top's ports. The scan ports of the tile
(``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``) take the same share as the
data ports.

Top's side of each budget
-------------------------

The top is timed with the tile's Liberty views, in which the tile's real pin
timing stands in for the budget. The tile was closed against the budget,
however, and the top must stay inside it.

* Each tile input arrives within 562.5 ps of the tile's mean clock arrival in
  ``func``, including the clock offset of the launching register.
* Each tile output reaches its spine register within 562.5 ps of the tile's
  mean clock arrival, that register's setup and clock offset included.
* No tile input changes before the tile's mean clock arrival.
* Each tile output pin is loaded by a buffer placed next to the pin, so that
  the pin sees about 4 fF as in the tile's closure.
* Each tile input pin is driven about as fast as by a ``BUFx2_ASAP7_75t_R``
  next to the pin, as in the tile's closure. Because the tile's Liberty view
  gives each input a single setup and hold value whatever the transition, the
  top's run cannot see a slow one. In the flat timing of tile-eco-2 and
  top-eco-1, ``scan_in[0]`` of S3 was reached through 146 ps of wire with a
  440 ps transition at SS, and the hold buffer behind the pin took 181.8 ps
  against 85.3 ps in the tile run.
* The spine registers of a column are clocked within 20 ps of the tiles' mean
  arrival.

Tile ports in the eight positions
---------------------------------

The flat timing check (*Own checks*, section *Flat timing*) times all paths
through a tile port in the eight positions, with the extracted layouts of both
levels and the top's constraints. For each port group the tables give the
worst slack of the paths through it, setup at SS and hold at FF in ``func``.
Each figure contains both the tile's 40% share and the top's 60%, and a group
that holds in all columns shows that the one tile SDC serves all positions.
``scan_en`` is held by case analysis and is not timed.
``make port-table FLAT_SOURCE="..."`` writes the tables below from the flat
runs, and they are not edited by hand.

.. table made by make port-table (flow/flat/flat_report.py) from the flat timing runs, not edited by hand

Timed flat by ``make flat-timing`` on the layouts of rebuild-1, in ``func``.
Slack is in ps, and -- marks a port group through which no path is timed.

Setup at SS:

====================  =========  =====  =====  =====  =====  =====  =====  =====  =====
port                  direction  N0     N1     N2     N3     S0     S1     S2     S3
====================  =========  =====  =====  =====  =====  =====  =====  =====  =====
``cfg_bypass``        input      420.2  534.4  518.5  399.8  416.7  530.0  513.4  395.2
``cfg_scale``         input      349.9  508.2  521.5  380.5  347.2  506.3  519.9  378.3
``cfg_shift``         input      466.6  573.7  540.3  485.6  460.5  571.2  535.7  480.1
``edge_close``        input      454.3  579.4  535.8  414.8  471.5  566.7  563.8  353.6
``edge_dst``          input      550.2  554.3  546.3  394.8  551.9  557.6  547.9  397.5
``edge_first``        input      487.2  604.3  572.9  466.5  485.3  602.4  570.1  462.1
``edge_rbf``          input      442.4  454.7  435.8  374.3  443.4  455.4  437.3  367.4
``edge_src``          input      560.1  567.5  551.7  388.2  559.3  567.9  550.8  386.1
``edge_tag``          input      495.4  596.3  580.6  418.2  495.1  595.8  580.4  417.1
``edge_valid``        input      474.9  590.0  580.8  379.0  426.2  593.3  488.7  376.6
``fill_addr``         input      474.6  494.8  465.7  327.1  481.0  497.1  470.2  328.9
``fill_buffer``       input      372.6  553.2  537.4  416.4  373.4  553.5  538.2  417.2
``fill_data``         input      406.9  459.1  452.4  280.5  407.5  463.1  456.3  282.1
``fill_valid``        input      532.1  541.6  537.0  382.6  531.6  541.3  536.9  383.0
``fill_weight``       input      564.6  561.3  546.7  431.0  564.3  560.3  546.2  430.5
``result_credit``     input      628.7  605.0  654.9  587.4  624.3  633.3  614.5  599.6
``rst_n``             input      482.9  599.3  574.2  483.3  482.7  599.5  574.2  481.7
``scan_en``           input      --     --     --     --     --     --     --     --
``scan_in``           input      --     --     --     --     --     --     --     --
``edge_credit``       output     598.7  720.4  647.5  456.9  583.7  715.6  620.5  429.4
``edge_read``         output     589.0  724.5  593.7  482.1  613.6  724.1  590.8  462.7
``edge_read_tag``     output     587.2  672.0  603.4  482.8  606.3  670.7  579.8  474.6
``result_data``       output     691.9  691.4  678.8  692.7  677.6  677.9  685.5  677.2
``result_saturated``  output     598.2  726.1  614.4  472.2  590.2  721.0  564.5  453.1
``result_valid``      output     397.9  427.2  432.3  354.0  428.8  470.0  378.0  387.0
``scan_out``          output     --     --     --     --     --     --     --     --
====================  =========  =====  =====  =====  =====  =====  =====  =====  =====

Hold at FF:

====================  =========  =====  =====  =====  =====  =====  =====  =====  =====
port                  direction  N0     N1     N2     N3     S0     S1     S2     S3
====================  =========  =====  =====  =====  =====  =====  =====  =====  =====
``cfg_bypass``        input      172.3  92.2   97.9   167.0  175.3  96.3   102.6  170.6
``cfg_scale``         input      115.2  40.5   49.1   99.0   116.9  42.5   46.6   100.1
``cfg_shift``         input      146.2  64.9   73.7   121.5  149.0  70.2   75.9   124.9
``edge_close``        input      165.3  67.7   94.9   182.3  134.6  75.0   80.1   214.1
``edge_dst``          input      57.2   55.2   66.1   121.3  56.7   54.5   64.4   119.6
``edge_first``        input      125.5  58.3   76.9   138.7  127.2  60.1   79.5   142.1
``edge_rbf``          input      51.7   45.4   56.7   118.1  53.6   47.6   58.2   120.3
``edge_src``          input      64.3   54.6   65.6   128.0  62.2   56.9   63.9   128.4
``edge_tag``          input      119.4  60.3   72.8   188.6  119.7  60.8   73.0   189.2
``edge_valid``        input      130.9  61.6   72.0   180.2  173.3  62.0   113.9  194.5
``fill_addr``         input      49.7   52.3   59.7   136.8  47.4   48.8   56.8   134.5
``fill_buffer``       input      200.9  87.6   98.6   166.8  200.3  87.5   97.9   166.1
``fill_data``         input      44.8   48.1   54.4   115.3  44.0   46.9   51.5   113.6
``fill_valid``        input      103.4  100.4  105.6  195.7  103.9  100.8  105.7  195.4
``fill_weight``       input      81.7   80.6   93.7   159.4  82.0   81.5   94.2   159.7
``result_credit``     input      58.8   62.7   53.2   72.8   60.3   50.5   64.0   65.7
``rst_n``             input      157.3  61.8   73.7   144.5  157.5  61.6   73.7   145.4
``scan_en``           input      --     --     --     --     --     --     --     --
``scan_in``           input      7.4    30.7   206.7  285.4  34.1   64.1   164.8  254.4
``edge_credit``       output     96.1   37.3   56.3   139.9  106.7  39.8   61.9   155.1
``edge_read``         output     111.6  35.7   81.7   133.7  88.9   34.7   83.0   158.2
``edge_read_tag``     output     77.8   42.4   43.0   119.6  62.1   41.5   59.0   118.4
``result_data``       output     3.4    0.2    16.0   3.4    3.8    -2.0   11.9   2.9
``result_saturated``  output     103.3  43.9   77.6   149.2  100.3  41.5   103.2  149.5
``result_valid``      output     69.0   52.7   64.5   99.3   52.2   40.1   68.3   55.1
``scan_out``          output     151.8  244.6  276.9  366.5  143.4  239.9  250.4  373.0
====================  =========  =====  =====  =====  =====  =====  =====  =====  =====

.. end of the table made by make port-table

On rebuild-1 (run flat-7) the tile SDC holds in all eight positions at both
corners but one group, ``result_data`` of S1, which misses its hold at FF by
up to 2.0 ps into the south buffer of merge stage 1, where the top's merge
flops are clocked with the tile flops. On tile-mend-3 and top-mend-2 (run
flat-6) every group held, the closest with +0.2 ps. On
the first pass (tile-eco-2 and top-eco-1) ``result_data`` of N0, N1 and N3
missed its hold at FF by up to 1.7 ps, because the tile's view gives the top a
clock to output about 10 ps longer than the flat early path (*Own checks*,
section *Differences from the level runs*).

Top-level ports
---------------

In ``func`` the budgets of ``edge_*``, ``fill_*``, ``result_*`` and
``ahb_*`` are the specification's limits, applied as written against
``core_clk`` or ``fabric_clk``. The specification gives the scan ports a
budget in ``shift`` only, where they take 30% of their clock's period, as do
all other ports. In ``func`` the scan ports are held quiet and take 10% of the
period. All minimum delays are 0.

==========================================  ==============  ========  =========
ports                                       clock           func      shift
==========================================  ==============  ========  =========
``edge_*``                                  ``core_clk``    470 ps    3 ns
``fill_*``                                  ``core_clk``    480 ps    3 ns
``result_*``                                ``core_clk``    430 ps    3 ns
``ahb_*``                                   ``fabric_clk``  1.375 ns  3 ns
``scan_en``, ``scan_in[17:0]``,             ``core_clk``    93.8 ps   3 ns
``scan_out[17:0]``
``scan_in[18]``, ``scan_out[18]``           ``fabric_clk``  250 ps    3 ns
==========================================  ==============  ========  =========

Because a tile's chains run from the top's ``scan_in`` port to the tile pin
with no register between, the top's wire across the die (up to about 550 um)
and the tile's 40% must fit in the remaining 70% in ``shift``. In ``func``
``scan_en`` holds the scan flops on their D inputs. Nothing at a scan input is
then captured, and a scan output carries no data. Both levels read one rule
that drops the setup checks from ``scan_in`` and to ``scan_out`` in ``func``
and keeps the port delays and the hold checks. Timed in full in ``func``,
chain 14 missed its setup into S3 by 91.4 ps in the flat timing of tile-eco-2
and top-eco-1. ``scan_en`` is held by case analysis in both modes, and its
delay only matters in a flow run that leaves it free.

Asynchronous paths and crossings
--------------------------------

The resets and the paths between ``core_clk`` and ``fabric_clk`` are not
timed as synchronous paths. Each keeps a bound by ``set_max_delay
-ignore_clock_latency`` and loses its hold check by ``set_false_path -hold``.

===================================================  =======================
path                                                 bound
===================================================  =======================
from ``core_rst_n``                                  one ``core_clk`` period
from ``fabric_rst_n``                                one ``fabric_clk``
                                                     period
into a synchronizer's first stage, both directions   one ``core_clk`` period
staging registers to the core's held copy            one ``core_clk`` period
core status snapshot to the fabric status registers  one ``core_clk`` period
===================================================  =======================

The bound from ``core_rst_n`` also covers the clear of the port gating flops
and their path on to ``edge_ready``, ``fill_ready`` and ``result_valid``.
After the ports' output delay of 470 ps, 467.5 ps remain for that path inside
the chip. The staged settings and the status snapshot are held still while
their request is high, and the request spends two cycles of the receiving
clock in its synchronizer before the data is used. Because one ``core_clk``
period is shorter than either, the data settles ahead of its request.

Drop, hold buffers and threshold flavours
-----------------------------------------

The drops of the two levels add, so the specification's 3% a rail is shared
as 1% inside a tile and 2% at the top. Hold buffers and SLVT cells are held to
the specification's limits at each level and over the whole engine.

============  ==========  =============  ============  ==========
level         drop share  drop measured  hold buffers  SLVT cells
============  ==========  =============  ============  ==========
``emu_tile``  1%          0.76%          2.4%          3.5%
``emu``       2%          1.29%          3.1%          6.8%
engine        3%          2.05%          2.5%          3.8%
============  ==========  =============  ============  ==========

The tile's drop is that of signoff-tile-8 and the top's that of
signoff-top-9, with the tiles' power counted, and the engine's is their sum. Hold buffers are given as a
share of the standard-cell area and SLVT cells as a share of the cell count
(``make metrics`` on tile-mend-3 and top-mend-2, run flat-6). The limits are 10% and 28%.
