# Chiredzi-EMU

Chiredzi-EMU is the destination-sorted edge message engine of a
molecular-dynamics GNN accelerator. It takes edge records sorted by
destination atom, computes a 24-input, 16-output INT8 dense layer with SiLU
for each edge, and sums the messages of every destination in 24-bit
registers. Eight hardened tiles (`emu_tile`, each with four 256x64 feature
SRAMs and one 128x64 weight SRAM) stand in two rows around a spine that holds
the top level (`emu`): the edge dealer, the fill bus, the result merge and an
AHB-Lite register slave. The target is ASAP7 at 1066.7 MHz (937.5 ps).

![routed top](doc/images/emu_routed.png)

The design is **not signed off**. Both levels reached GDS in the first full
pass, went through their ECOs and routed clean (runs tile-eco-2 and
top-eco-1), and each has had a whole `signoff` run that ends in `SIGNOFF
OPEN`. At the tile (signoff-tile-3) setup, hold and slew are open, at the
top (signoff-top-4) the same and the static IR drop, and the top's levels
check follows the tile's verdict. Every miss stands in `signoff/pending`. The
largest are the clock insertion delay, about 133 ps over the specification's
595 ps at SS, and the skew, measured flat on the extracted layouts. The RTL
is frozen (see `doc/plan.rst`).

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock | 937.5 ps | tile -17.5 ps, top -6.9 ps, flat -34.5 ps at SS on the extracted layouts after the ECOs | tile-eco-2, top-eco-1, `make flat-timing` |
| throughput | at least 666 edges per 1000 cycles | 666 | signoff-tile-3 (workload run) |
| tile cells | planned 54,000 (estimate 27,000) | 44,022 | synthesis-1 (later synthesis) |
| top cells | planned 24,000 (estimate 12,000) | 32,358, under the 1.5x size bar, over the plan | synthesis-1 |
| starting utilization | 53% | 53.0% of the tile core with its SRAMs (62.3% after routing) | tile-cts-2, `make metrics` |
| die outline | from 53% | 621.648 x 310.770 um | tile-cts-2, top-cts-1 |
| channels between tiles | at most 12 um | 9.990 um | `make metrics` on top-eco-1 |
| insertion, flat | at most 595 ps | 602.0 to 727.5 ps at SS (missed), 533.4 ps at FF | `make clock-report` on tile-eco-2, top-eco-1 |
| skew, flat | at most 100 ps | 125.6 ps at SS (missed), 97.9 ps at FF | `make clock-report` on tile-eco-2, top-eco-1 |
| hold at FF | no violation | tile -4.3 ps, top -5.5 ps, flat -18.2 ps on the extracted layouts | tile-eco-2, top-eco-1, `make flat-timing` |
| hold buffers | under 10% of cell area | tile 2.6%, top 7.6%, whole engine 3.1% | `make metrics` on tile-eco-2, top-eco-1 |
| SLVT share | at most 28% | tile 4.4%, top 6.1%, whole engine 4.6% | `make metrics` on tile-eco-2, top-eco-1 |
| testbench coverage | 90% of lines and branches | whole design 99.0% lines, 98.8% branches; tile modules 99.2% lines, 99.2% branches | `signoff run signoff/emu.toml --only coverage`, signoff-tile-3 |
| mutants | 85% of 30, 70% of 20 in control | top draw 29 of 30 and 18 of 20, tile draw 29 of 30 and 18 of 20 | mutants-1, mutants-2 |
| scan chains | every chain shifts | 2 of 2 (tile), 19 of 19 (top, through the tiles) | `make check-scan-shift-tile`, `check-scan-shift-top` on tile-eco-2, top-eco-1 |
| routing | no violation | tile 0, top 0 router violations | tile-eco-2, top-eco-1 |
| IR drop | 3% per rail (1% tile, 2% top) | tile 0.59% VDD, 0.56% VSS; top 2.88% VDD, 3.36% VSS (missed) | signoff-tile-3, signoff-top-4 |

The run records are in `runs/` (table in `runs/index.rst`), the
specification in `doc/` (start with `doc/plan.rst` and `doc/interface.rst`),
the hand-off notes in `doc/integration.rst` and the project's own checks in
`doc/checks.rst`.

## Tools

The flow needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
which the project needs and does not contain; only `SIGNOFF PASS` from it
counts as signed off.

## Use

    make ci                  # the test command: model checks, testbench at both levels with
                             # coverage and mutants, four-state reset check, tile flow through
                             # global placement with its checks, early sign-off runs
    make tile-final          # the tile to GDS through its ECO (tile-abstract for its LEF and
                             # Liberty views)
    make top-final           # the top to GDS through its ECO, on the tile's final views
    make signoff             # both levels from a clean checkout to GDS, the signoff command at
                             # each level, then flat timing, the clock report per tile position,
                             # physical metrics and the scan shift simulation

`build/` holds every result and may be a link to a larger disk.
