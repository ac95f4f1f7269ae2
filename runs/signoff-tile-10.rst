signoff-tile-10: whole sign-off run on rebuild-1's tile
=======================================================

``make THREADS=4 SIGNOFF_FLAGS=--record signoff-tile`` on the tile of
rebuild-1 after its ECO, mend and finish stages, in 30 min at four threads::

    SIGNOFF PASS emu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run without ``--record`` failed only the record check, on the setup
slack of tile-mend-3 that ``runs/signoff.csv`` still held::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.0157, recorded as 0.036244 (within 0.0187)

rebuild-1 laid the tile out from a clean ``build/`` with the current RTL and
flow, so its figures replace those of tile-mend-3 in ``runs/signoff.csv``.
The tile's RTL is that of release-1 and its stages gave release-1's
figures (see rebuild-1). The testbench is the one of bench-reset-2, which
raised line and branch coverage.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-tile-8 (tile-mend-3)
     - signoff-tile-10 (rebuild-1)
   * - setup slack, worst mode and corner
     - +36.2 ps
     - +15.7 ps
   * - hold slack, worst mode and corner
     - +4.5 ps
     - +4.2 ps
   * - pins over the slew limit, worst at SS
     - 0, 313.6 ps
     - 0, 318.2 ps (``slew_mend_69196/A``)
   * - port register skew at SS
     - -
     - 28.8 ps (at most 46.9 ps), mean arrival 216.9 ps
   * - clock slew at TT
     - -
     - 33.2 ps (at most 60 ps)
   * - static drop
     - 0.76% VDD, 0.60% VSS
     - 0.75% VDD, 0.55% VSS
   * - power at the workload
     - 39.1 mW
     - 39.3 mW
   * - synthesized cells
     - 42,208
     - 42,350
   * - mutants (all, control)
     - 96.7%, 95%
     - 96.7% (29 of 30), 100% (20 of 20)
   * - coverage (lines, branches)
     - 99.2%, 99.2%
     - 99.5%, 99.7%

The notes are those of the earlier runs: the SRAMs' timing is typical only,
so paths through them are estimates, the power and drop of the SRAMs are
estimates, the DRC deck ran on 42 of the die's 210 windows and 18,598
markers lie in the 12 rules that stock blocks break too, and ASAP7 has no
LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
device was extracted.
