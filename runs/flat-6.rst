flat-6: flat timing, clock report and own checks on tile-mend-3 and top-mend-2
==============================================================================

``make -j 4 flat-timing clock-report`` on the final layouts of tile-mend-3 and
top-mend-2, the top's finish stage having merged the tile GDS of tile-mend-3
and its views written again. The four sessions took 3 min 52 s. Every flat
check passes (``build/flat/flat_timing.rpt``)::

    pass func ss setup wns 1.4 ps
    pass func ss hold wns 15.3 ps
    pass func ff setup wns 185.7 ps
    pass func ff hold wns 0.2 ps
    pass shift ss setup wns 5773.3 ps
    pass shift ss hold wns 28.9 ps
    pass shift ff setup wns 6016.2 ps
    pass shift ff hold wns 1.7 ps
    pass ports setup ss worst 301.4 ps at cfg_shift in S3
    pass ports hold ff worst 0.2 ps at result_data in N1

Against flat-5 only the shift hold at FF moved, from +3.5 ps to +1.7 ps. The
clock report::

    pass insertion ss nominal 590.2 ps within 595 ps
    pass skew ss nominal 69.4 ps against 100 ps
    note bound ss insertion 619.7 ps, skew 144.0 ps with derate
    pass insertion ff nominal 429.7 ps within 595 ps
    pass skew ff nominal 52.0 ps against 100 ps
    note bound ff insertion 451.2 ps, skew 104.8 ps with derate
    note fabric_clk ss insertion 209.7 to 214.3 ps
    note fabric_clk ff insertion 125.6 to 130.1 ps

The latest sinks are flops of N1 at 590.2 ps at SS, 4.8 ps inside the
specification's 595 ps. ``make clock-page`` and ``make port-table`` wrote
the documents' *Clock report* page and the port tables of *Port and tile
budgets* from these runs.

Each session notes 1,338 drivers without parasitics. They were listed once
(``report_parasitic_annotation -report_unannotated`` on the same netlists
and SPEF): 1,232 are the outputs of the clock tree's load cells
(``clkload*``), which drive nothing, and 106 are input ports whose bits
drive nothing (76 of ``edge_data``, 24 of ``ahb_hwdata``, and 6 more of the
AHB address, size and transfer inputs).

``make metrics``::

    pass channels: north row, 9.990, 9.990, 9.990 um between tiles, at most 12.0 um
    pass channels: south row, 9.990, 9.990, 9.990 um between tiles, at most 12.0 um
    pass tile_slvt: 1603 of 45539 cells, 3.5%, at most 28%
    pass tile_hold: 1829 cells, 186.7 um2 of 7729.8 um2 standard cells, 2.4%, under 10%
    pass top_slvt: 2675 of 39600 cells, 6.8%, at most 28%
    pass top_hold: 2227 cells, 227.3 um2 of 7293.6 um2 standard cells, 3.1%, under 10%
    pass flat_slvt: 15499 of 403912 cells, 3.8%, at most 28%
    pass flat_hold: 16859 cells, 1720.6 um2 of 69131.7 um2 standard cells, 2.5%, under 10%
    note tile_utilization: 61.0%, standard cells 7787.1 um2 and 5 SRAMs 3170.1 um2 over 17964.9 um2 of core (53% at the floorplan), standard cells alone 54.7% of the 14241.2 um2 outside the SRAMs and keep-outs

``make check-scan-shift-tile check-scan-shift-top``::

    scan_shift: PASS, 2 of 2 chains shift, 41 s
    scan_shift: PASS, 19 of 19 chains shift, 106 s

``make handoff`` and ``make test-handoff`` on the same layouts::

    run: build/emu/6_final.odb is top-mend-2
    run: build/emu_tile/6_final.odb is tile-mend-3
    handoff: 21 files in build/handoff, listed in build/handoff/manifest.txt
    test-handoff: 6 of 6 cases as expected

``make check-reset-x``, the four-state reset check on the RTL::

    reset_x: PASS
