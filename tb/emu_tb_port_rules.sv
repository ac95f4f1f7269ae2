`timescale 1ns/1fs

module emu_tb_port_rules
  import emu_bench_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         fabric_clk,
  input logic         fabric_rst_n,
  input logic         armed,
  input logic         edge_valid,
  input logic         edge_ready,
  input logic [255:0] edge_data,
  input logic         fill_valid,
  input logic         fill_ready,
  input logic [1:0]   fill_kind,
  input logic         fill_last,
  input logic         result_valid,
  input logic         ahb_hreadyout
);

  logic reopen_watch = 1'b0;
  int reopen_edges = 0;
  logic saw_edge_ready = 1'b0;
  logic saw_fill_ready = 1'b0;
  logic in_load = 1'b0;
  logic edge_low_next = 1'b0;
  logic fill_low_next = 1'b0;
  int fills_done = 0;
  int swaps = 0;
  int core_resets = 0;
  int reopen_worst = 0;

  logic release_watch = 1'b0;
  int release_edges = 0;
  logic saw_hreadyout = 1'b0;
  int fabric_resets = 0;

  // core reset

  always @(negedge core_rst_n) begin
    #0.01;
    if (armed && !core_rst_n && (edge_ready || fill_ready || result_valid))
      fail($sformatf("edge_ready %0d fill_ready %0d result_valid %0d did not fall with core_rst_n",
                     edge_ready, fill_ready, result_valid));
    core_resets++;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (armed && (edge_ready || fill_ready || result_valid))
        fail($sformatf("edge_ready %0d fill_ready %0d result_valid %0d high while core_rst_n is low",
                       edge_ready, fill_ready, result_valid));
      reopen_watch = 1'b1;
      reopen_edges = 0;
      saw_edge_ready = 1'b0;
      saw_fill_ready = 1'b0;
      in_load = 1'b0;
      edge_low_next = 1'b0;
      fill_low_next = 1'b0;
      fills_done = 0;
      swaps = 0;
    end else if (armed) begin
      if (reopen_watch) begin
        reopen_edges++;
        saw_edge_ready |= edge_ready;
        saw_fill_ready |= fill_ready;
        if (saw_edge_ready && saw_fill_ready) begin
          if (reopen_edges - 1 > reopen_worst)
            reopen_worst = reopen_edges - 1;
          reopen_watch = 1'b0;
        end else if (reopen_edges > 8) begin
          fail($sformatf("edge_ready %0d fill_ready %0d not reopened 8 core cycles after core_rst_n rose",
                         saw_edge_ready, saw_fill_ready));
        end
      end

      // ready rules for the beats taken in the previous cycle
      if (fill_low_next && fill_ready)
        fail("fill_ready high in the cycle after a beat that must wait");
      if ((in_load || edge_low_next) && edge_ready)
        fail("edge_ready high while a weight load is open");
      if (swaps < fills_done && fill_ready)
        fail($sformatf("fill_ready high after fill_last of fill %0d before its swap was taken", fills_done));

      fill_low_next = 1'b0;
      edge_low_next = 1'b0;
      if (edge_valid && edge_ready) begin
        for (int r = 0; r < 2; r++) begin
          if (edge_data[128*r + 96 +: 2] == RECORD_SWAP) begin
            swaps++;
            if (swaps == fills_done)
              fill_low_next = 1'b1;
          end
        end
      end
      if (fill_valid && fill_ready) begin
        if (fill_kind == FILL_WEIGHT) begin
          if (!in_load || fill_last)
            fill_low_next = 1'b1;
          edge_low_next = 1'b1;
          in_load = !fill_last;
        end
        if (fill_kind == FILL_FEATURE && fill_last) begin
          fills_done++;
          fill_low_next = 1'b1;
        end
      end
    end
  end

  // fabric reset

  always @(negedge fabric_rst_n) begin
    #0.01;
    if (armed && !fabric_rst_n && !ahb_hreadyout)
      fail("ahb_hreadyout did not rise with fabric_rst_n low");
    fabric_resets++;
  end

  // apart from the force in reset, ahb_hreadyout is a register and moves only at a rising fabric edge
  real fabric_rise = -1.0;

  always @(ahb_hreadyout) begin
    if (armed && fabric_rst_n === 1'b1 && $realtime != fabric_rise)
      fail($sformatf("ahb_hreadyout became %0d between fabric edges, %0.3f ns after the last one", ahb_hreadyout,
                     $realtime - fabric_rise));
  end

  always @(posedge fabric_clk) begin
    fabric_rise = $realtime;
    if (!fabric_rst_n) begin
      if (armed && !ahb_hreadyout)
        fail("ahb_hreadyout low while fabric_rst_n is low");
      release_watch = 1'b1;
      release_edges = 0;
      saw_hreadyout = 1'b0;
    end else if (armed && release_watch) begin
      release_edges++;
      if (release_edges == 1 && !ahb_hreadyout)
        fail("ahb_hreadyout fell before the first fabric edge after fabric_rst_n rose");
      if (release_edges > 1)
        saw_hreadyout |= ahb_hreadyout;
      if (release_edges == 7) begin
        if (!saw_hreadyout)
          fail("ahb_hreadyout still low 6 fabric edges after fabric_rst_n rose");
        release_watch = 1'b0;
      end
    end
  end

endmodule
