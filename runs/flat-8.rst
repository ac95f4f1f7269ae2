flat-8: flat timing, clock report and own checks after the top's last ECO
=======================================================================

``make -j 4 flat-timing``, ``make clock-report``, ``make metrics``,
``make check-scan-shift-top`` and ``make check-reset-x`` on rebuild-1's tile
and the top of top-last-eco-1. The four timing sessions took under 4 min
each.

Flat timing (``build/flat/flat_timing.rpt``)::

    pass func ss setup wns 0.7 ps
    pass func ss hold wns 14.2 ps
    pass func ff setup wns 192.3 ps
    pass func ff hold wns 0.2 ps
    pass shift ss setup wns 6234.1 ps
    pass shift ss hold wns 27.5 ps
    pass shift ff setup wns 6531.6 ps
    pass shift ff hold wns 5.5 ps
    pass ports setup ss worst 280.0 ps at fill_data in N3
    pass ports hold ff worst 0.2 ps at result_data in S3

The hold miss of flat-7 (-2.0 ps from S1's result registers into merge
stage 1) is gone. The worst hold is now +0.2 ps from S3's result registers
into the south buffer of merge stage 3
(``u_tile_7/u_result.result_data[171]`` to
``g_merge[3].u_merge_stage.u_south_buffer.g_double.g_entry[0].value[171]``),
a path that the round's margin query did not find under 10 ps, so it got no
delay cell. Its capture flop hangs on a leaf of ``gated_clock_20``, three of
whose buffers the round moved off rails without a stack, and the query ran
on the extracted wires from before those moves. After the route the top's own
timing gives it 6.4 ps, and 34 tile-output endpoints stay under the round's
10 ps margin, in merge stages 1 and 3. The margin between the two
timings is thin at this boundary.
The worst setup, +0.7 ps, lies inside the top in merge stage 2's output
buffer, 1.0 ps less than on flat-7.

Clock report (``build/flat/clock_report.rpt``)::

    fail insertion ss N1 678.0 ps against 595 ps
    fail skew ss 153.1 ps against 100 ps, late in N1 and early in S2
    note nominal ss insertion 645.7 ps, skew 106.1 ps
    pass insertion ff 497.8 ps against 595 ps, latest in N1
    fail skew ff 115.3 ps against 100 ps, late in N1 and early in top
    note nominal ff insertion 474.1 ps, skew 80.9 ps

The clock figures are those of flat-7 within 0.1 ps, since the round moved
clock buffers by at most 1.35 um. Their causes are unchanged (see flat-7).
``make clock-page port-table FLAT_SOURCE="rebuild-1 with top-last-eco-1"``
wrote the *Clock report* page and the port tables of *Port and tile budgets*
from these runs.

Own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - channels
     - 9.990 um between tiles in both rows, at most 12 um
   * - utilization
     - tile 61.5% after routing (53% at the floorplan), top 20.8%
   * - SLVT share
     - tile 3.4%, top 6.6%, whole engine 3.7%
   * - hold buffers
     - tile 2.5%, top 3.2%, whole engine 2.6% of standard-cell area
   * - scan shift
     - top 19 of 19 chains; the tile's netlist did not change and was not
       shifted again (2 of 2 on flat-7)
   * - four-state reset check
     - pass

Each timing session notes 1,304 drivers without parasitics, as on flat-7.
The clock misses were not worked on in this run.
