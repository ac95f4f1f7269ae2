flat-7: flat timing, clock report and own checks on rebuild-1
=============================================================

``make -j 4 flat-timing``, ``make clock-report``, ``make metrics`` and
``make check-scan-shift-top`` on the final layouts of rebuild-1, after the
top's mend and finish stages. The four timing sessions took 4 min at most
each. The clock report is the first on a layout with the derate judged and
with common-path pessimism removed from the skew.

Flat timing (``build/flat/flat_timing.rpt``)::

    pass func ss setup wns 1.7 ps
    pass func ss hold wns 9.2 ps
    pass func ff setup wns 192.9 ps
    fail func ff hold wns -2.0 ps tns -4.5 ps
    pass shift ss setup wns 6234.1 ps
    pass shift ss hold wns 29.0 ps
    pass shift ff setup wns 6531.6 ps
    pass shift ff hold wns 6.3 ps
    pass ports setup ss worst 280.5 ps at fill_data in N3
    fail ports hold ff result_data at S1 -2.0 ps

The hold misses run from the result registers of ``u_tile_5`` (S1) into the
south buffer of merge stage 1, the worst
``u_tile_5/u_result.result_data[128]`` to
``g_merge[1].u_merge_stage.u_south_buffer.g_double.g_entry[0].value[128]``
at -2.0 ps, four more up to -0.3 ps. The top's own run times the tiles by
their Liberty views and does not see them.

Clock report (``build/flat/clock_report.rpt``)::

    fail insertion ss N1 678.0 ps against 595 ps
    fail skew ss 153.1 ps against 100 ps, late in N1 and early in S2
    note nominal ss insertion 645.7 ps, skew 106.1 ps
    pass insertion ff 497.9 ps against 595 ps, latest in N1
    fail skew ff 115.3 ps against 100 ps, late in N1 and early in top
    note nominal ff insertion 474.1 ps, skew 80.9 ps

Every position misses the insertion limit at SS (640.2 to 678.0 ps with the
derate). Without derate the tiles' sinks span 70.1 ps in each position
(553.0 to 623.1 ps in N0), against the 40 ps that the plan allows inside a
tile, and the columns' tile clock pins lie 36 ps apart (N2 earliest, N1
latest) against 10 ps. On flat-6 the latest sink was at 590.2 ps without
derate. The tile's own spread comes from the routed tile of release-1, which
rebuild-1 repeats (153.3 to 223.6 ps at SS in the tile's routed clock
report, three loader flops 18 ps after the rest), and the column spread from
the top's ECO clock step, whose targets for the four columns lay between
567.1 and 598.3 ps. The worst pair for skew is late at
``u_tile_1/u_loader.g_slot[1].stored_rbf[58]`` and early at
``u_tile_6/fill_data_q[124]``, parting at ``clock_trunk_2/Y``.

``make clock-page port-table FLAT_SOURCE=rebuild-1`` wrote the documents'
*Clock report* page and the port tables of *Port and tile budgets* from
these runs.

Own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - channels
     - 9.990 um between tiles in both rows, at most 12 um
   * - utilization
     - tile 61.5% after routing (53% at the floorplan), top 20.7%
   * - SLVT share
     - tile 3.4%, top 6.6%, whole engine 3.7%
   * - hold buffers
     - tile 2.5%, top 3.2%, whole engine 2.6% of standard-cell area
   * - scan shift
     - tile 2 of 2 chains, top 19 of 19 chains
   * - four-state reset check
     - pass

Each timing session notes 1,304 drivers without parasitics, the clock
tree's load cells and input ports as on flat-6. What was not done: the
clock misses were not worked on in this run.
