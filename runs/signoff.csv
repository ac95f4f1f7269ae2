name,figure,value
emu_tile,bench_cycles,15197
emu_tile,bench_edges_per_kcycle,666
emu_tile,cell_area_um2,7972.21
emu_tile,core_area_um2,17964.9
emu_tile,die_area_um2,19142.3
emu_tile,excepted_endpoints,0
emu_tile,exceptions,1
emu_tile,hold_slack_ns,-0.004334
emu_tile,period_ns,0.9375
emu_tile,power_mw,40.7678
emu_tile,setup_slack_ns,-0.017467
emu_tile,synth_cells,44022
emu_tile,timed_endpoints,43294
emu_tile,wire_length_um,369277
