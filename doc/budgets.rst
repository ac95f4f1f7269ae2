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

Timed flat by ``make flat-timing`` on the layouts of rebuild-1 with top-last-eco-1, in ``func``.
Slack is in ps, and -- marks a port group through which no path is timed.

Setup at SS:

====================  =========  =====  =====  =====  =====  =====  =====  =====  =====
port                  direction  N0     N1     N2     N3     S0     S1     S2     S3
====================  =========  =====  =====  =====  =====  =====  =====  =====  =====
``cfg_bypass``        input      420.1  534.3  520.0  399.8  416.6  529.9  515.2  395.2
``cfg_scale``         input      349.8  508.1  521.5  380.9  347.1  506.2  520.0  378.7
``cfg_shift``         input      466.5  573.6  540.3  485.6  460.4  571.1  535.7  480.1
``edge_close``        input      454.2  579.3  535.8  413.4  471.5  566.6  563.8  353.2
``edge_dst``          input      550.2  554.2  546.3  394.8  551.9  557.5  547.9  397.1
``edge_first``        input      487.2  604.2  572.9  466.5  485.3  602.3  570.1  462.1
``edge_rbf``          input      442.4  454.6  435.8  374.3  443.4  455.4  437.4  367.4
``edge_src``          input      560.1  567.5  551.7  388.2  559.3  567.8  550.9  386.1
``edge_tag``          input      495.4  596.2  580.6  418.2  495.1  595.7  580.5  417.1
``edge_valid``        input      474.9  589.9  580.8  380.3  426.1  593.2  488.6  380.7
``fill_addr``         input      474.6  494.7  465.7  327.1  481.0  497.0  470.2  328.9
``fill_buffer``       input      372.4  553.2  537.4  416.4  373.3  553.4  538.2  417.2
``fill_data``         input      406.9  457.2  452.4  280.0  407.5  461.2  456.3  281.5
``fill_valid``        input      532.1  541.5  537.0  382.6  531.6  541.2  536.9  383.0
``fill_weight``       input      564.6  561.2  546.8  431.0  564.3  560.2  546.2  430.5
``result_credit``     input      628.7  604.9  654.9  587.4  624.3  633.1  614.9  599.6
``rst_n``             input      482.8  599.1  574.0  483.3  482.6  599.3  574.0  481.7
``scan_en``           input      --     --     --     --     --     --     --     --
``scan_in``           input      --     --     --     --     --     --     --     --
``edge_credit``       output     598.8  720.5  647.6  456.9  583.7  715.7  620.1  429.4
``edge_read``         output     589.1  724.6  593.8  481.9  613.7  724.2  591.9  462.2
``edge_read_tag``     output     587.3  672.1  603.5  482.9  606.4  670.8  579.8  474.7
``result_data``       output     691.9  691.4  678.8  692.7  677.6  677.9  686.2  677.2
``result_saturated``  output     598.3  726.2  614.6  472.2  590.3  721.1  564.7  453.7
``result_valid``      output     397.9  426.3  432.3  354.1  428.8  469.8  377.9  386.7
``scan_out``          output     --     --     --     --     --     --     --     --
====================  =========  =====  =====  =====  =====  =====  =====  =====  =====

Hold at FF:

====================  =========  =====  =====  =====  =====  =====  =====  =====  =====
port                  direction  N0     N1     N2     N3     S0     S1     S2     S3
====================  =========  =====  =====  =====  =====  =====  =====  =====  =====
``cfg_bypass``        input      172.4  92.2   97.3   167.0  175.4  96.3   101.8  170.6
``cfg_scale``         input      115.2  40.5   49.1   99.0   117.0  42.5   46.6   100.1
``cfg_shift``         input      146.3  64.9   73.7   121.2  149.0  70.2   75.9   124.6
``edge_close``        input      165.4  67.8   94.9   183.3  134.6  75.0   80.1   214.3
``edge_dst``          input      57.2   55.2   66.1   121.3  56.7   54.6   64.4   119.6
``edge_first``        input      125.5  58.3   76.9   138.7  127.2  60.1   79.4   142.1
``edge_rbf``          input      51.7   45.4   56.7   118.1  53.6   47.6   58.2   120.3
``edge_src``          input      64.3   54.6   65.6   128.0  62.2   56.9   63.9   128.4
``edge_tag``          input      119.4  60.3   72.8   188.6  119.7  60.8   73.0   189.2
``edge_valid``        input      130.9  61.7   72.0   179.4  173.3  62.0   113.9  191.3
``fill_addr``         input      49.7   52.3   59.7   136.7  47.4   48.8   56.8   134.4
``fill_buffer``       input      201.0  87.7   98.6   166.8  200.4  87.5   97.8   166.1
``fill_data``         input      44.8   48.2   54.3   115.3  44.0   46.9   51.5   113.6
``fill_valid``        input      103.4  100.5  105.6  195.7  103.9  100.8  105.7  195.4
``fill_weight``       input      81.7   80.6   93.7   159.4  82.0   81.6   94.2   159.7
``result_credit``     input      58.8   62.7   53.3   72.8   60.3   50.6   63.8   65.7
``rst_n``             input      157.4  61.9   73.8   144.4  157.6  61.7   73.8   145.4
``scan_en``           input      --     --     --     --     --     --     --     --
``scan_in``           input      7.1    30.4   206.5  285.1  33.8   63.8   164.5  254.8
``edge_credit``       output     96.1   37.3   56.3   139.9  106.7  39.8   62.2   154.9
``edge_read``         output     111.6  35.7   81.6   133.9  88.8   34.7   81.5   158.5
``edge_read_tag``     output     77.8   42.3   43.0   119.5  62.0   41.5   59.0   118.3
``result_data``       output     3.7    2.6    16.0   3.6    3.8    3.1    8.0    0.2
``result_saturated``  output     103.3  43.9   77.6   149.2  100.3  41.5   103.1  149.0
``result_valid``      output     69.0   52.8   64.5   99.3   52.2   40.1   68.3   55.2
``scan_out``          output     152.0  244.9  277.2  366.9  143.7  240.2  250.7  373.2
====================  =========  =====  =====  =====  =====  =====  =====  =====  =====

.. end of the table made by make port-table

On rebuild-1 with the top's last ECO round (run flat-8) the tile SDC holds in
all eight positions at both corners, the closest group ``result_data`` of S3
with +0.2 ps at FF. Flat timing reads these paths up to 6.3 ps worse than the
top does on the tile's views, so the top's last ECO round puts delay cells on
the hold paths from tile outputs that have less than 10 ps on its own timing.
34 endpoints in merge stages 1 and 3 stayed under that margin. Before that round (run
flat-7) ``result_data`` of S1 missed its hold at FF by 2.0 ps into the south
buffer of merge stage 1. On tile-mend-3 and top-mend-2 (run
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
``emu_tile``  1%          0.75%          2.5%          3.4%
``emu``       2%          1.43%          3.2%          6.6%
engine        3%          2.18%          2.6%          3.7%
============  ==========  =============  ============  ==========

The tile's drop is that of signoff-tile-10 and the top's that of
signoff-top-11, each the worse of its two rails, with the tiles' power
counted, and the engine's is their sum. Hold buffers are given as a
share of the standard-cell area and SLVT cells as a share of the cell count
(``make metrics`` on rebuild-1's tile and the top of top-last-eco-1, run
flat-8). The limits are 10% and 28%.
