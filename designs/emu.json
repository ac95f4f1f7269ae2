{
 "top": "emu",
 "files": [
  "rtl/emu.sv",
  "rtl/emu_top_ahb_slave.sv",
  "rtl/emu_top_apply_handshake.sv",
  "rtl/emu_top_buffer_state.sv",
  "rtl/emu_top_column.sv",
  "rtl/emu_top_dealer.sv",
  "rtl/emu_top_edge_port.sv",
  "rtl/emu_top_fill_port.sv",
  "rtl/emu_top_merge_stage.sv",
  "rtl/emu_top_reset_control.sv",
  "rtl/emu_top_result_buffer.sv",
  "rtl/emu_top_result_port.sv",
  "rtl/emu_top_segmenter.sv",
  "rtl/emu_top_status_handshake.sv",
  "rtl/emu_tile.sv",
  "rtl/emu_tile_adder.sv",
  "rtl/emu_tile_array.sv",
  "rtl/emu_tile_drain.sv",
  "rtl/emu_tile_loader.sv",
  "rtl/emu_tile_multiply.sv",
  "rtl/emu_tile_queue.sv",
  "rtl/emu_tile_reduce.sv",
  "rtl/emu_tile_result.sv",
  "rtl/emu_silu.sv",
  "rtl/emu_sram_256x64.sv",
  "rtl/emu_sram_128x64.sv",
  "rtl/emu_clock_gate.sv",
  "rtl/emu_sync.sv",
  "rtl/emu_reset_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "emu_tb",
  "files": [
   "tb/emu_bench_pkg.sv",
   "tb/emu_tb.sv",
   "tb/emu_tb_ahb_master.sv",
   "tb/emu_tb_edge_source.sv",
   "tb/emu_tb_fill_source.sv",
   "tb/emu_tb_handshake_check.sv",
   "tb/emu_tb_port_rules.sv",
   "tb/emu_tb_result_sink.sv",
   "tb/emu_tb_scoreboard.sv",
   "tb/emu_tb_tile_reset.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=stalls +seed=2",
   "+test=swaps +seed=3",
   "+test=reload +seed=4",
   "+test=close +seed=5",
   "+test=ahb+reset_release+release_transfer +seed=6",
   "+test=core_reset+reset_status+snapshot_core +seed=7",
   "+test=fabric_reset+reset_overlap+snapshot_fabric +seed=8",
   "+test=reset_random+reset_min +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
   "+test=saturate +seed=10",
   "+test=fairness +seed=11",
   "+test=model"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/emu_model.py",
 "macros": [
  "emu_tile",
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/emu.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_edges_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
