`timescale 1ns/1fs

module emu_tb;
  import emu_bench_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic armed = 1'b0;
  real core_period = 0.9375;
  real fabric_period = 2.5;
  real fabric_phase = 0.07;
  real core_release_time = 0.0;
  real fabric_release_time = 0.0;

  // design ports
  logic         edge_valid;
  logic         edge_ready;
  logic [255:0] edge_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [1:0]   fill_kind;
  logic [7:0]   fill_addr;
  logic         fill_last;
  logic [127:0] fill_data;
  logic         result_valid;
  logic         result_ready;
  logic [399:0] result_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  emu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .edge_data     (edge_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_kind     (fill_kind),
    .fill_addr     (fill_addr),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  emu_tb_edge_source u_edge (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .edge_ready (edge_ready),
    .edge_valid (edge_valid),
    .edge_data  (edge_data)
  );

  emu_tb_fill_source u_fill (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fill_ready (fill_ready),
    .fill_valid (fill_valid),
    .fill_kind  (fill_kind),
    .fill_addr  (fill_addr),
    .fill_last  (fill_last),
    .fill_data  (fill_data)
  );

  emu_tb_result_sink u_sink (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .result_valid (result_valid),
    .result_ready (result_ready)
  );

  emu_tb_ahb_master u_ahb (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .armed         (armed),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  emu_tb_scoreboard u_score (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .armed        (armed),
    .edge_valid   (edge_valid),
    .edge_ready   (edge_ready),
    .edge_data    (edge_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_kind    (fill_kind),
    .fill_addr    (fill_addr),
    .fill_last    (fill_last),
    .fill_data    (fill_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  emu_tb_port_rules u_rules (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .armed         (armed),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .edge_data     (edge_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_kind     (fill_kind),
    .fill_last     (fill_last),
    .result_valid  (result_valid),
    .ahb_hreadyout (ahb_hreadyout)
  );

  // the column registers drop what a tile reports during a reset, so the tile's own reset rules
  // are checked on a tile of its own, driven at its ports
  emu_tb_tile_reset u_tile_reset (
    .core_clk (core_clk)
  );

  emu_tb_handshake_check #(.WIDTH(256), .NAME("edge port")) u_edge_check (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .armed (armed),
    .valid (edge_valid),
    .ready (edge_ready),
    .data  (edge_data)
  );

  emu_tb_handshake_check #(.WIDTH(139), .NAME("fill port")) u_fill_check (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .armed (armed),
    .valid (fill_valid),
    .ready (fill_ready),
    .data  ({fill_kind, fill_addr, fill_last, fill_data})
  );

  emu_tb_handshake_check #(.WIDTH(400), .NAME("result port")) u_result_check (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .armed (armed),
    .valid (result_valid),
    .ready (result_ready),
    .data  (result_data)
  );

  // traffic generation state
  logic [63:0] weights_now[WEIGHT_WORDS];
  config_t staging = CONFIG_RESET;
  int fills_planned = 0;
  int swaps_planned = 0;
  logic [255:0] readable[$];
  logic [255:0] written[2];
  fill_beat_t planned_beats[$];
  int planned_first[$];
  int planned_count[$];
  logic [127:0] half_beat;
  logic half_full = 1'b0;
  logic [15:0] next_dst = 16'h0100;
  logic expect_saturated = 1'b0;
  logic background_stop = 1'b0;
  longint watchdog_cycles = 100000;
  longint watchdog_base = 0;
  longint stall_cycles = 0;
  string test_name;
  string run_name;

  always @(posedge core_clk) begin
    if (u_score.cycle - watchdog_base > watchdog_cycles)
      fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, watchdog_cycles));
    stall_cycles = edge_valid && !edge_ready ? stall_cycles + 1 : 0;
  end

  // small helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic [15:0] fresh_dst();
    next_dst += 16'($urandom_range(1, 7));
    return next_dst;
  endfunction

  function automatic void new_weights();
    for (int a = 0; a < WEIGHT_WORDS; a++)
      weights_now[a] = random_word();
  endfunction

  function automatic void push_weight_load(logic shuffled);
    int order[$];
    for (int a = 0; a < WEIGHT_WORDS; a++)
      order.push_back(a);
    if (shuffled)
      order.shuffle();
    foreach (order[i])
      u_fill.push('{kind: FILL_WEIGHT, addr: 8'(order[i]), last: i == WEIGHT_WORDS - 1,
                    data: {random_word(), weights_now[order[i]]}});
  endfunction

  // a fill is planned before the records that read it, and its beats are pushed when the test wants them
  function automatic int plan_fill(int atoms, int reserved_percent, int lowest = 0, logic zeros = 1'b0);
    int fill;
    int back;
    int order[$];
    fill = ++fills_planned;
    back = fill % 2;
    for (int a = lowest; a < ATOMS; a++)
      order.push_back(a);
    if (atoms < order.size()) begin
      order.shuffle();
      order = order[0:atoms - 1];
    end
    planned_first.push_back(planned_beats.size());
    foreach (order[i]) begin
      if ($urandom_range(99) < reserved_percent)
        planned_beats.push_back('{kind: 2'($urandom_range(2, 3)), addr: 8'($urandom), last: 1'($urandom),
                                  data: {random_word(), random_word()}});
      planned_beats.push_back('{kind: FILL_FEATURE, addr: 8'(order[i]), last: i == order.size() - 1,
                                data: zeros ? '0 : {random_word(), random_word()}});
      written[back][order[i]] = 1'b1;
    end
    planned_count.push_back(planned_beats.size() - planned_first[fill - 1]);
    readable.push_back(written[back]);
    return fill;
  endfunction

  function automatic void push_fill(int fill);
    for (int i = 0; i < planned_count[fill - 1]; i++)
      u_fill.push(planned_beats[planned_first[fill - 1] + i]);
  endfunction

  function automatic void forget_traffic();
    logic [255:0] no_beats[$];
    fill_beat_t no_fill_beats[$];
    u_edge.replace(no_beats);
    u_fill.replace(no_fill_beats);
    fills_planned = 0;
    swaps_planned = 0;
    readable.delete();
    readable.push_back('0);
    written[0] = '0;
    written[1] = '0;
    planned_beats.delete();
    planned_first.delete();
    planned_count.delete();
    half_full = 1'b0;
  endfunction

  function automatic void put_record(logic [127:0] record);
    if (!half_full) begin
      half_beat = record;
      half_full = 1'b1;
    end else begin
      u_edge.push({record, half_beat});
      half_full = 1'b0;
    end
  endfunction

  function automatic void end_beat();
    if (half_full)
      put_record(control_record(RECORD_EMPTY));
  endfunction

  function automatic void put_swap();
    put_record(control_record(RECORD_SWAP));
    swaps_planned++;
  endfunction

  function automatic void put_flush();
    put_record(control_record(RECORD_FLUSH));
  endfunction

  function automatic logic [7:0] pick_atom(int highest = ATOMS - 1);
    logic [255:0] mask;
    int atom;
    if (swaps_planned >= readable.size())
      fail("bench: records placed after a swap whose fill is not planned");
    mask = readable[swaps_planned];
    if ((mask & ((256'(1) << (highest + 1)) - 1)) == '0)
      fail("bench: records placed where no atom has been written");
    do
      atom = $urandom_range(highest);
    while (!mask[atom]);
    return 8'(atom);
  endfunction

  function automatic void put_edge(logic [15:0] dst, int highest = ATOMS - 1);
    put_record(edge_record(dst, {8'($urandom), pick_atom(highest)}, random_word()));
  endfunction

  function automatic void put_segment(logic [15:0] dst, int length, int empty_percent = 0, int highest = ATOMS - 1);
    for (int i = 0; i < length; i++) begin
      if ($urandom_range(99) < empty_percent)
        put_record(control_record(RECORD_EMPTY));
      put_edge(dst, highest);
    end
  endfunction

  function automatic void put_empty_beat();
    end_beat();
    u_edge.push({control_record(RECORD_EMPTY), control_record(RECORD_EMPTY)});
  endfunction

  function automatic void put_segments(int count, int shortest, int longest, int empty_percent = 0);
    for (int s = 0; s < count; s++)
      put_segment(fresh_dst(), $urandom_range(shortest, longest), empty_percent);
  endfunction

  task automatic wait_edges_taken();
    end_beat();
    while (!u_edge.idle())
      @(posedge core_clk);
  endtask

  task automatic drain(longint limit = 40000);
    longint start;
    start = u_score.cycle;
    end_beat();
    while (!u_edge.idle() || !u_fill.idle() || u_score.outstanding() > 0) begin
      @(posedge core_clk);
      if (u_score.cycle - start > limit) begin
        if (u_score.outstanding() > 0)
          $display("oldest waiting segment: dst %04h closed at cycle %0d", u_score.awaiting[0].dst,
                   u_score.awaiting[0].closed);
        fail($sformatf("traffic did not drain in %0d cycles: %0d edge beats, %0d fill beats, %0d segments waiting",
                       limit, u_edge.beats.size(), u_fill.beats.size(), u_score.outstanding()));
      end
    end
    cycles(24);
  endtask

  // register interface

  task automatic write_config(config_t settings);
    void'(u_ahb.issue_write(ADDR_CONTROL, {31'($urandom), settings.bypass}, RESP_OKAY));
    void'(u_ahb.issue_write(ADDR_SHIFT, {27'($urandom), settings.shift}, RESP_OKAY));
    for (int k = 0; k < CHANNELS; k++)
      void'(u_ahb.issue_write(ADDR_SCALE + 12'(4 * k), {24'($urandom), settings.scale[k]}, RESP_OKAY));
    u_ahb.wait_all();
    staging = settings;
  endtask

  // a sweep changes only a few registers per step, which is enough to tell two configurations apart
  function automatic config_t varied_config();
    config_t settings;
    settings = staging;
    settings.bypass = ~staging.bypass;
    settings.shift = 5'($urandom_range(15, 17));
    settings.scale[0] = 8'($urandom_range(16, 255));
    settings.scale[15] = 8'($urandom_range(16, 255));
    return settings;
  endfunction

  task automatic write_changes(config_t settings);
    void'(u_ahb.issue_write(ADDR_CONTROL, {31'($urandom), settings.bypass}, RESP_OKAY));
    void'(u_ahb.issue_write(ADDR_SHIFT, {27'($urandom), settings.shift}, RESP_OKAY));
    void'(u_ahb.issue_write(ADDR_SCALE, {24'($urandom), settings.scale[0]}, RESP_OKAY));
    void'(u_ahb.issue_write(ADDR_SCALE + 12'd60, {24'($urandom), settings.scale[15]}, RESP_OKAY));
    u_ahb.wait_all();
    staging = settings;
  endtask

  task automatic check_some_staging(config_t settings);
    int k;
    k = $urandom_range(1, 14);
    void'(u_ahb.issue_read(ADDR_CONTROL, RESP_OKAY, 1'b1, {31'd0, settings.bypass}, '1));
    void'(u_ahb.issue_read(ADDR_SHIFT, RESP_OKAY, 1'b1, {27'd0, settings.shift}, '1));
    void'(u_ahb.issue_read(ADDR_SCALE, RESP_OKAY, 1'b1, {24'd0, settings.scale[0]}, '1));
    void'(u_ahb.issue_read(ADDR_SCALE + 12'(4 * k), RESP_OKAY, 1'b1, {24'd0, settings.scale[k]}, '1));
    void'(u_ahb.issue_read(ADDR_SCALE + 12'd60, RESP_OKAY, 1'b1, {24'd0, settings.scale[15]}, '1));
    u_ahb.wait_all();
  endtask

  task automatic apply_changes(config_t settings);
    write_changes(settings);
    u_score.apply_open(settings, 0, 1'b0);
    u_ahb.write(ADDR_APPLY, 32'd1);
    wait_apply_done();
    u_score.apply_close();
  endtask

  task automatic check_staging(config_t settings);
    void'(u_ahb.issue_read(ADDR_CONTROL, RESP_OKAY, 1'b1, {31'd0, settings.bypass}, '1));
    void'(u_ahb.issue_read(ADDR_SHIFT, RESP_OKAY, 1'b1, {27'd0, settings.shift}, '1));
    for (int k = 0; k < CHANNELS; k++)
      void'(u_ahb.issue_read(ADDR_SCALE + 12'(4 * k), RESP_OKAY, 1'b1, {24'd0, settings.scale[k]}, '1));
    u_ahb.wait_all();
  endtask

  task automatic read_status(output logic [31:0] status);
    u_ahb.read(ADDR_STATUS, status);
  endtask

  task automatic wait_apply_done(int limit = 6000);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (!status[STATUS_APPLY_PENDING])
        return;
    end
    fail("apply_pending did not fall");
  endtask

  // the margin covers records taken at the port but not yet dealt when the core takes the apply
  task automatic apply(config_t settings, int margin);
    write_config(settings);
    u_score.apply_open(settings, margin, 1'b0);
    u_ahb.write(ADDR_APPLY, 32'd1);
    wait_apply_done();
    u_score.apply_close();
  endtask

  task automatic check_counts();
    logic [31:0] edges;
    logic [31:0] results;
    for (int i = 0; i < 200; i++) begin
      u_ahb.read(ADDR_EDGE_COUNT, edges);
      u_ahb.read(ADDR_RESULT_COUNT, results);
      if (edges == 32'(u_score.edges_accepted) && results == 32'(u_score.results_accepted))
        return;
    end
    fail($sformatf("EDGE_COUNT %0d RESULT_COUNT %0d, bench counted %0d edge records and %0d results",
                   edges, results, u_score.edges_accepted, u_score.results_accepted));
  endtask

  task automatic wait_core_reset_status(logic level);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (status[STATUS_CORE_RESET] == level)
        return;
    end
    fail($sformatf("STATUS.core_reset did not become %0d", level));
  endtask

  task automatic bring_up(config_t settings, int atoms = ATOMS);
    new_weights();
    push_weight_load(1'b1);
    push_fill(plan_fill(atoms, 0));
    apply(settings, 0);
    put_swap();
  endtask

  // resets

  function automatic real edge_distance(real t);
    real core_half;
    real core_offset;
    real fabric_offset;
    real nearest;
    core_half = core_period / 2.0;
    core_offset = t - core_half * $floor(t / core_half);
    fabric_offset = (t - fabric_phase) - (fabric_period / 2.0) * $floor((t - fabric_phase) / (fabric_period / 2.0));
    nearest = core_offset;
    if (core_half - core_offset < nearest)
      nearest = core_half - core_offset;
    if (fabric_offset < nearest)
      nearest = fabric_offset;
    if (fabric_period / 2.0 - fabric_offset < nearest)
      nearest = fabric_period / 2.0 - fabric_offset;
    return nearest;
  endfunction

  // reset edges are kept 30 ps away from every clock edge, so no run depends on event order
  task automatic wait_clear(real length);
    while (edge_distance($realtime) < 0.03 || edge_distance($realtime + length) < 0.03)
      #(0.011);
  endtask

  task automatic assert_core_reset(real length);
    wait_clear(length);
    core_rst_n = 1'b0;
    core_release_time = $realtime + length;
    forget_traffic();
  endtask

  task automatic release_core_reset();
    if ($realtime < core_release_time)
      #(core_release_time - $realtime);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_fabric_reset(real length);
    wait_clear(length);
    fabric_rst_n = 1'b0;
    fabric_release_time = $realtime + length;
    u_ahb.drop_queued();
    staging = CONFIG_RESET;
  endtask

  task automatic release_fabric_reset();
    if ($realtime < fabric_release_time)
      #(fabric_release_time - $realtime);
    fabric_rst_n = 1'b1;
  endtask

  task automatic random_delay(real longest);
    #(0.001 + longest * $urandom_range(1000) / 1000.0);
  endtask

  task automatic reset_both_at_start();
    #0.2;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    forget_traffic();
    repeat (4) @(posedge fabric_clk);
    armed = 1'b1;
    repeat (6) @(posedge fabric_clk);
    if ($urandom_range(1) == 1) begin
      wait_clear(0.0);
      core_rst_n = 1'b1;
      random_delay(5.0);
      wait_clear(0.0);
      fabric_rst_n = 1'b1;
    end else begin
      wait_clear(0.0);
      fabric_rst_n = 1'b1;
      random_delay(5.0);
      wait_clear(0.0);
      core_rst_n = 1'b1;
    end
    repeat (6) @(posedge fabric_clk);
  endtask

  // run end

  task automatic finish_run();
    logic [31:0] status;
    put_flush();
    end_beat();
    drain();
    u_score.settle(1'b0);
    check_counts();
    read_status(status);
    if (status[STATUS_APPLY_PENDING] || status[STATUS_CORE_RESET] || status[STATUS_SATURATED] != expect_saturated)
      fail($sformatf("STATUS %08h at the end of the run", status));
    $display("%s: %0d results checked over %0d core resets, %0d AHB transfers, worst reopen %0d cycles",
             run_name, u_score.results_checked, u_rules.core_resets, u_ahb.transfers, u_rules.reopen_worst);
    $display("%s: %0d applies placed by search, %0d of them dropped", run_name, u_score.applies_searched,
             u_score.applies_dropped);
    $display("FIGURE cycles %0d", u_score.cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // background register reads with IDLE cycles between them

  task automatic background_reads();
    while (!background_stop) begin
      int k;
      k = $urandom_range(CHANNELS - 1);
      case ($urandom_range(4))
        0: u_ahb.read_check(ADDR_ID, ID_VALUE);
        1: u_ahb.read_check(ADDR_SCALE + 12'(4 * k), {24'd0, staging.scale[k]});
        2: u_ahb.read_check(ADDR_STATUS, 32'd0);
        3: u_ahb.read_check(ADDR_CONTROL, {31'd0, staging.bypass});
        default: u_ahb.read_check(ADDR_SHIFT, {27'd0, staging.shift});
      endcase
      repeat ($urandom_range(0, 6))
        @(posedge fabric_clk);
    end
  endtask

  // workload

  task automatic report_throughput(longint input_end);
    real count;
    real sum_t;
    real sum_e;
    real sum_tt;
    real sum_te;
    real slope;
    real origin;
    longint completed;
    longint first_cycle;
    longint last_cycle;
    longint first_edges;
    longint last_edges;
    count = 0;
    sum_t = 0;
    sum_e = 0;
    sum_tt = 0;
    sum_te = 0;
    completed = 0;
    first_cycle = -1;
    foreach (u_score.done_cycle[i]) begin
      completed += longint'(u_score.done_size[i]);
      if (completed >= 2000 && u_score.done_cycle[i] <= input_end) begin
        real t;
        if (first_cycle < 0) begin
          first_cycle = u_score.done_cycle[i];
          first_edges = completed;
        end
        t = u_score.done_cycle[i] - first_cycle;
        count += 1;
        sum_t += t;
        sum_e += completed;
        sum_tt += t * t;
        sum_te += t * completed;
        last_cycle = u_score.done_cycle[i];
        last_edges = completed;
      end
    end
    if (count < 20)
      fail("workload: too few results in the steady state");

    // a fit over every result evens out the edges that sit in open segments at either end
    slope = (count * sum_te - sum_t * sum_e) / (count * sum_tt - sum_t * sum_t);
    $display("workload: steady state cycles %0d to %0d, %0d edges completed, %0.2f per 1000 cycles between ends, %0.2f by fit",
             first_cycle, last_cycle, last_edges - first_edges,
             1000.0 * (last_edges - first_edges) / (last_cycle - first_cycle), 1000.0 * slope);
    $display("FIGURE edges_per_kcycle %0d", longint'($floor(1000.0 * slope)));
    if (1000.0 * slope < 666.0)
      fail($sformatf("workload: %0.2f edges per 1000 cycles, below the 666 that eight busy tiles give", 1000.0 * slope));
  endtask

  task automatic run_workload();
    int edges;
    int next_swap;
    int length;
    longint input_end;
    logic [15:0] dst;
    watchdog_cycles = 40000;
    bring_up(random_config());
    push_fill(plan_fill(ATOMS, 0));
    u_edge.hold = 1'b1;
    edges = 0;
    next_swap = 4096;
    dst = fresh_dst();
    while (edges < 9600) begin
      length = $urandom_range(1, 32);
      dst += 16'($urandom_range(1, 40));
      for (int i = 0; i < length && edges < 9600; i++) begin
        if (edges == next_swap) begin
          put_swap();
          push_fill(plan_fill(ATOMS, 0));
          next_swap += 4096;
        end
        put_edge(dst);
        edges++;
      end
    end
    put_flush();
    end_beat();
    @(negedge core_clk);
    u_edge.hold = 1'b0;
    wait_edges_taken();
    input_end = u_score.last_edge_cycle;
    drain();
    report_throughput(input_end);
  endtask

  // stalls on every port

  task automatic run_stalls();
    watchdog_cycles = 80000;
    bring_up(random_config());
    u_edge.gap_percent = 35;
    u_fill.gap_percent = 35;
    u_sink.ready_percent = 45;
    u_ahb.idle_percent = 40;
    fork
      background_reads();
    join_none

    // one-edge segments in no order, with empty records and whole empty beats
    for (int s = 0; s < 300; s++) begin
      put_segment(16'($urandom), 1, 15);
      if ($urandom_range(9) == 0)
        put_empty_beat();
    end

    // one destination on both sides of a flush
    for (int s = 0; s < 30; s++) begin
      logic [15:0] dst;
      dst = 16'($urandom);
      put_segment(dst, $urandom_range(1, 4), 10);
      put_flush();
      put_segment(dst, $urandom_range(1, 4), 10);
    end

    // partial fills with reserved beats, older atoms still readable
    for (int round = 0; round < 4; round++) begin
      push_fill(plan_fill($urandom_range(24, 120), 15));
      put_swap();
      for (int s = 0; s < 16; s++)
        put_segment(16'($urandom), $urandom_range(1, 32), 10);
    end
    put_segments(30, 1, 32, 10);
    wait_edges_taken();
    background_stop = 1'b1;
    u_ahb.wait_all();
    u_ahb.idle_percent = 0;
  endtask

  // buffer swaps

  task automatic wait_for_stall(int length, int limit, string what);
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      if (stall_cycles >= longint'(length))
        return;
    end
    fail($sformatf("swaps: the edge port was never held for %0d cycles %s", length, what));
  endtask

  task automatic run_swaps();
    int fills[$];
    int first_fill;
    int second_fill;
    int late_fill;
    watchdog_cycles = 80000;
    bring_up(random_config());
    u_sink.ready_percent = 30;

    // fills queued far ahead of a stream held back by the result port
    for (int k = 0; k < 4; k++) begin
      fills.push_back(plan_fill(k % 2 == 0 ? ATOMS : $urandom_range(64, 200), 0));
      push_fill(fills[k]);
    end
    for (int k = 0; k < 4; k++) begin
      put_segments(8, 16, 32);
      put_swap();
    end
    put_segments(8, 16, 32);
    drain();

    // two swaps in a row, the second fill arriving after the edge port has stopped
    u_sink.ready_percent = 100;
    first_fill = plan_fill(ATOMS, 0);
    second_fill = plan_fill($urandom_range(64, 200), 0);
    push_fill(first_fill);
    put_segments(4, 8, 32);
    put_swap();
    put_swap();
    put_segments(12, 8, 32);
    end_beat();
    wait_for_stall(200, 20000, "behind the second of two swaps");
    push_fill(second_fill);
    drain();

    // a swap with no fill behind it
    late_fill = plan_fill(ATOMS, 0);
    put_segments(3, 4, 12);
    put_swap();
    put_segments(20, 8, 32);
    end_beat();
    wait_for_stall(300, 5000, "behind a swap with no fill");
    if (u_edge.idle())
      fail("swaps: the edge port took every beat behind a swap with no fill");
    push_fill(late_fill);
    u_sink.ready_percent = 30;
    put_segments(10, 1, 32);
  endtask

  // weight loads and applies in mid-traffic

  task automatic run_reload();
    logic [15:0] dst;
    int fill;
    int same_cycle;
    int past_swap;
    watchdog_cycles = 100000;
    bring_up(random_config());
    u_sink.ready_percent = 60;

    // weight loads with a segment open
    for (int round = 0; round < 2; round++) begin
      put_segments(25, 1, 32);
      end_beat();
      cycles($urandom_range(100, 300));
      new_weights();
      push_weight_load(round == 1);
      wait_edges_taken();
    end

    // applies with a segment open
    for (int round = 0; round < 2; round++) begin
      put_segments(25, 1, 32);
      end_beat();
      cycles($urandom_range(50, 200));
      apply(random_config(), 32);
      wait_edges_taken();
    end

    // a one-edge segment dealt just before a weight load, its destination going on after the load
    drain();
    dst = fresh_dst();
    @(negedge core_clk);
    u_fill.hold = 1'b1;
    put_edge(dst);
    end_beat();
    new_weights();
    push_weight_load(1'b0);
    wait_edges_taken();
    @(negedge core_clk);
    u_fill.hold = 1'b0;
    put_segment(dst, 3);
    put_flush();
    drain();

    // a destination split by an apply
    dst = fresh_dst();
    put_segment(dst, 5);
    end_beat();
    cycles(80);
    apply(random_config(), 0);
    put_segment(dst, 5);
    put_flush();
    drain();

    // an edge beat taken in the cycle of the first weight beat
    dst = fresh_dst();
    same_cycle = u_score.same_cycle_loads;
    @(negedge core_clk);
    u_edge.hold = 1'b1;
    u_fill.hold = 1'b1;
    put_segment(dst, 2);
    new_weights();
    push_weight_load(1'b1);
    @(negedge core_clk);
    u_edge.hold = 1'b0;
    u_fill.hold = 1'b0;
    put_segment(dst, 2);
    put_flush();
    drain();
    if (u_score.same_cycle_loads == same_cycle)
      fail("reload: the edge beat and the first weight beat were not taken in one cycle");

    // a weight load meeting a swap that waits for its features, which follow the weights
    fill = plan_fill(ATOMS, 0);
    past_swap = u_score.loads_past_swap;
    put_edge(fresh_dst());
    put_swap();
    put_segment(fresh_dst(), 3);
    put_flush();
    end_beat();
    cycles(150);
    new_weights();
    push_weight_load(1'b1);
    push_fill(fill);
    drain();
    if (u_score.loads_past_swap == past_swap)
      fail("reload: the weight load did not meet a waiting swap");

    // the same with the swap and the first weight beat taken in one cycle
    fill = plan_fill(ATOMS, 0);
    same_cycle = u_score.same_cycle_loads;
    past_swap = u_score.loads_past_swap;
    @(negedge core_clk);
    u_edge.hold = 1'b1;
    u_fill.hold = 1'b1;
    put_edge(fresh_dst());
    put_swap();
    put_segment(fresh_dst(), 3);
    put_flush();
    end_beat();
    new_weights();
    push_weight_load(1'b0);
    push_fill(fill);
    @(negedge core_clk);
    u_edge.hold = 1'b0;
    u_fill.hold = 1'b0;
    drain();
    if (u_score.same_cycle_loads == same_cycle || u_score.loads_past_swap == past_swap)
      fail("reload: the swap beat and the first weight beat were not taken in one cycle");

    // a weight load between two fills of one buffer, its older low atoms read after the swap
    push_fill(plan_fill(ATOMS, 0));
    put_swap();
    push_fill(plan_fill(ATOMS, 0));
    put_swap();
    end_beat();
    new_weights();
    push_weight_load(1'b1);
    push_fill(plan_fill(96, 0, 64));
    put_swap();
    for (int s = 0; s < 32; s++)
      put_segment(fresh_dst(), $urandom_range(1, 6), 0, 63);
    put_flush();
    drain();

    // applies at the widest shifts, where every product rounds to zero
    // the SiLU is bypassed because it also maps -1 to 0 and would hide a negative product rounded down
    for (int shift = 28; shift < 32; shift++) begin
      config_t settings;
      settings.bypass = 1'b1;
      settings.shift = 5'(shift);
      for (int k = 0; k < CHANNELS; k++)
        settings.scale[k] = 8'(k % 2 == 0 ? $urandom_range(1, 15) : $urandom_range(16, 255));
      apply(settings, 0);
      put_segments(8, 2, 8);
      put_flush();
      drain();
    end
  endtask

  // segments closed by a flush

  task automatic run_close();
    int counts[6];
    logic [15:0] first;
    logic [15:0] second;
    watchdog_cycles = 60000;
    counts = '{1, 3, 8, 13, 16, 24};
    bring_up(random_config());

    // short segments over all tiles, then one flush
    foreach (counts[r]) begin
      put_segments(counts[r], 1, 3);
      put_flush();
      drain(3000);
    end

    // seven tiles busy, so both halves of a flushed destination go to the eighth
    put_segments(7, 36, 36);
    first = fresh_dst();
    put_segment(first, 2);
    put_flush();
    put_segment(first, 2);
    put_flush();
    drain(6000);

    // A, B, A and A after a flush, all in one window of one tile
    put_segments(7, 36, 36);
    first = fresh_dst();
    second = fresh_dst();
    put_segment(first, 1);
    put_segment(second, 1);
    put_segment(first, 1);
    put_flush();
    put_segment(first, 1);
    put_flush();
    drain(6000);

    // A, B, A with longer runs
    put_segment(first, 3);
    put_segment(second, 2);
    put_segment(first, 3);
  endtask

  // register interface

  task automatic run_ahb();
    logic [11:0] unmapped[$];
    logic [31:0] value;
    logic [31:0] status;
    config_t settings;
    ahb_command_t command;
    watchdog_cycles = 100000;
    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h440, 12'h804, 12'hFFC};

    // reset values, each read after IDLE cycles
    u_ahb.read_check(ADDR_ID, ID_VALUE);
    check_staging(CONFIG_RESET);
    u_ahb.read_check(ADDR_APPLY, 32'd0);
    u_ahb.read_check(ADDR_STATUS, 32'd0);
    u_ahb.read_check(ADDR_EDGE_COUNT, 32'd0);
    u_ahb.read_check(ADDR_RESULT_COUNT, 32'd0);
    foreach (unmapped[i])
      u_ahb.read_check(unmapped[i], 32'd0);

    // byte address bits and hsize are ignored
    for (int i = 1; i < 4; i++) begin
      command = ahb_transfer(1'b0, ADDR_ID + 12'(i), '0, RESP_OKAY);
      command.size = 3'($urandom);
      command.check_data = 1'b1;
      command.expect_data = ID_VALUE;
      void'(u_ahb.issue(command));
    end
    u_ahb.wait_all();

    // back-to-back writes with every bit set, then back-to-back reads
    settings = random_config();
    void'(u_ahb.issue_write(ADDR_CONTROL, 32'hFFFF_FFFF, RESP_OKAY));
    void'(u_ahb.issue_write(ADDR_SHIFT, 32'hFFFF_FFFF, RESP_OKAY));
    for (int k = 0; k < CHANNELS; k++)
      void'(u_ahb.issue_write(ADDR_SCALE + 12'(4 * k), {24'($urandom), settings.scale[k]}, RESP_OKAY));
    u_ahb.wait_all();
    staging = settings;
    staging.bypass = 1'b1;
    staging.shift = 5'd31;
    check_staging(staging);

    // a read in the data phase of a write to the same register
    for (int k = 0; k < CHANNELS; k++) begin
      value = $urandom;
      void'(u_ahb.issue_write(ADDR_SCALE + 12'(4 * k), value, RESP_OKAY));
      void'(u_ahb.issue_read(ADDR_SCALE + 12'(4 * k), RESP_OKAY, 1'b1, {24'd0, value[7:0]}, '1));
      staging.scale[k] = value[7:0];
    end
    void'(u_ahb.issue_write(ADDR_CONTROL, 32'hFFFF_FFFE, RESP_OKAY));
    void'(u_ahb.issue_read(ADDR_CONTROL, RESP_OKAY, 1'b1, 32'd0, '1));
    void'(u_ahb.issue_write(ADDR_SHIFT, 32'hABCD_E0E7, RESP_OKAY));
    void'(u_ahb.issue_read(ADDR_SHIFT, RESP_OKAY, 1'b1, 32'd7, '1));
    void'(u_ahb.issue_read(ADDR_ID, RESP_OKAY, 1'b1, ID_VALUE, '1));
    void'(u_ahb.issue_write(ADDR_SHIFT, 32'd16, RESP_OKAY));
    void'(u_ahb.issue_read(ADDR_CONTROL, RESP_OKAY, 1'b1, 32'd0, '1));
    void'(u_ahb.issue_read(ADDR_SHIFT, RESP_OKAY, 1'b1, 32'd16, '1));
    u_ahb.wait_all();
    staging.bypass = 1'b0;
    staging.shift = 5'd16;

    // read-only and unmapped addresses ignore writes
    u_ahb.write(ADDR_ID, $urandom);
    u_ahb.write(ADDR_STATUS, 32'hFFFF_FFFF);
    u_ahb.write(ADDR_EDGE_COUNT, $urandom);
    u_ahb.write(ADDR_RESULT_COUNT, $urandom);
    u_ahb.write(ADDR_APPLY, 32'hFFFF_FFFE);
    foreach (unmapped[i])
      u_ahb.write(unmapped[i], $urandom);
    u_ahb.read_check(ADDR_ID, ID_VALUE);
    u_ahb.read_check(ADDR_STATUS, 32'd0);
    u_ahb.read_check(ADDR_EDGE_COUNT, 32'd0);
    u_ahb.read_check(ADDR_RESULT_COUNT, 32'd0);
    foreach (unmapped[i])
      u_ahb.read_check(unmapped[i], 32'd0);
    check_staging(staging);

    // IDLE, BUSY and unselected transfers write nothing
    command = ahb_transfer(1'b1, ADDR_SCALE, {24'd0, ~staging.scale[0]}, RESP_OKAY);
    command.trans = HTRANS_IDLE;
    void'(u_ahb.issue(command));
    command.trans = HTRANS_BUSY;
    void'(u_ahb.issue(command));
    command.trans = HTRANS_NONSEQ;
    command.select = 1'b0;
    void'(u_ahb.issue(command));

    // another slave's wait states hold a transfer in its address phase
    command.other = 1'b1;
    command.other_waits = 3;
    void'(u_ahb.issue(command));
    value = $urandom;
    void'(u_ahb.issue_write(ADDR_SCALE + 12'd4, value, RESP_OKAY));
    void'(u_ahb.issue_read(ADDR_SCALE + 12'd4, RESP_OKAY, 1'b1, {24'd0, value[7:0]}, '1));
    command.other_waits = 2;
    void'(u_ahb.issue(command));
    void'(u_ahb.issue_read(ADDR_SCALE, RESP_OKAY, 1'b1, {24'd0, staging.scale[0]}, '1));
    u_ahb.wait_all();
    staging.scale[1] = value[7:0];

    // an incrementing burst with a BUSY cycle
    command = ahb_transfer(1'b0, ADDR_SCALE + 12'd8, '0, RESP_OKAY);
    command.check_data = 1'b1;
    command.expect_data = {24'd0, staging.scale[2]};
    void'(u_ahb.issue(command));
    command.trans = HTRANS_BUSY;
    command.address = ADDR_SCALE + 12'd12;
    command.check_data = 1'b0;
    void'(u_ahb.issue(command));
    command.trans = HTRANS_SEQ;
    command.check_data = 1'b1;
    command.expect_data = {24'd0, staging.scale[3]};
    void'(u_ahb.issue(command));
    u_ahb.wait_all();
    check_staging(staging);

    // staging registers locked while an apply waits on held results
    bring_up(random_config());
    u_sink.ready_percent = 0;
    for (int s = 0; s < 64; s++)
      put_segment(fresh_dst(), 1);
    put_flush();
    wait_edges_taken();
    cycles(300);
    settings = random_config();
    write_config(settings);
    u_score.apply_open(settings, 0, 1'b0);
    u_ahb.write(ADDR_APPLY, 32'd1);
    read_status(status);
    if (!status[STATUS_APPLY_PENDING])
      fail("ahb: apply_pending not set while results are held");
    u_ahb.write(ADDR_CONTROL, {31'd0, ~settings.bypass}, RESP_ERROR);
    u_ahb.write(ADDR_SHIFT, {27'd0, ~settings.shift}, RESP_ERROR);
    u_ahb.write(ADDR_SCALE + 12'd12, {24'd0, ~settings.scale[3]}, RESP_ERROR);
    u_ahb.write(ADDR_APPLY, 32'd1, RESP_ERROR);
    u_ahb.write(ADDR_APPLY, 32'd0, RESP_ERROR);
    void'(u_ahb.issue_write(ADDR_SCALE + 12'd20, {24'd0, ~settings.scale[5]}, RESP_ERROR));
    void'(u_ahb.issue_write(ADDR_APPLY, 32'd1, RESP_ERROR));
    void'(u_ahb.issue_read(ADDR_STATUS, RESP_OKAY, 1'b1, 32'd1, '1));
    u_ahb.wait_all();
    u_ahb.write(unmapped[0], $urandom);
    check_staging(settings);
    read_status(status);
    if (status != 32'd1)
      fail($sformatf("ahb: STATUS %08h while an apply waits, expected 00000001", status));
    u_sink.ready_percent = 100;
    wait_apply_done();
    u_score.apply_close();
    value = $urandom;
    u_ahb.write(ADDR_SCALE + 12'd12, value);
    staging.scale[3] = value[7:0];
    check_staging(staging);
    put_segment(fresh_dst(), 4);
    put_flush();
    drain();

    // an apply dropped by a core reset, and an apply while core_reset is set
    u_sink.ready_percent = 0;
    for (int s = 0; s < 64; s++)
      put_segment(fresh_dst(), 1);
    put_flush();
    wait_edges_taken();
    cycles(300);
    settings = random_config();
    write_config(settings);
    u_score.apply_open(settings, 0, 1'b1);
    u_ahb.write(ADDR_APPLY, 32'd1);
    u_ahb.read_check(ADDR_STATUS, 32'd1);
    assert_core_reset(40 * core_period);
    u_sink.ready_percent = 100;
    wait_core_reset_status(1'b1);
    for (int i = 0; i < 20; i++) begin
      read_status(status);
      if (!status[STATUS_APPLY_PENDING])
        break;
    end
    u_ahb.read_check(ADDR_STATUS, 32'h0000_000C);
    u_ahb.read_check(ADDR_EDGE_COUNT, 32'd0);
    u_ahb.read_check(ADDR_RESULT_COUNT, 32'd0);
    u_ahb.write(ADDR_APPLY, 32'd1, RESP_ERROR);
    u_ahb.read_check(ADDR_STATUS, 32'h0000_000C);
    value = $urandom;
    u_ahb.write(ADDR_SCALE + 12'd16, value);
    staging.scale[4] = value[7:0];
    release_core_reset();
    wait_core_reset_status(1'b0);
    u_ahb.read_check(ADDR_STATUS, 32'h0000_0008);
    check_staging(staging);
    bring_up(random_config());
    u_ahb.read_check(ADDR_STATUS, 32'd0);

    // STATUS and APPLY in the fabric cycles around the fall of core_rst_n
    core_reset_window(2);
    core_reset_window(3);
    core_reset_window(5);
    put_segments(20, 1, 8);
  endtask

  // core reset

  // every transfer of the stream takes two fabric cycles, so transfer i is taken 2i cycles after the first
  task automatic core_reset_window(int hit);
    config_t settings;
    int ids[$];
    logic reads[$];
    real first_taken;
    real fall;
    real rise;
    real reopen;
    u_sink.ready_percent = 0;
    for (int s = 0; s < 64; s++)
      put_segment(fresh_dst(), 1);
    put_flush();
    wait_edges_taken();
    cycles(300);
    settings = random_config();
    write_config(settings);
    u_score.apply_open(settings, 0, 1'b1);
    u_ahb.write(ADDR_APPLY, 32'd1);
    u_ahb.read_check(ADDR_STATUS, 32'd1);

    // STATUS reads and refused APPLY writes across the fall, the fall just ahead of read number hit
    @(negedge fabric_clk);
    first_taken = $realtime + 1.5 * fabric_period;
    for (int i = 0; i < 8; i++) begin
      reads.push_back(i % 3 != 1);
      ids.push_back(reads[i] ? u_ahb.issue_read(ADDR_STATUS, RESP_OKAY, 1'b0, '0, '0)
                             : u_ahb.issue_write(ADDR_APPLY, 32'd1, RESP_ERROR));
    end
    #(first_taken + (2 * hit - 0.1 - 0.8 * $urandom_range(1000) / 1000.0) * fabric_period - $realtime);
    assert_core_reset(64 * core_period);
    fall = $realtime;
    u_ahb.wait_all();

    // STATUS reads across the release
    for (int i = 0; i < 14; i++) begin
      reads.push_back(1'b1);
      ids.push_back(u_ahb.issue_read(ADDR_STATUS, RESP_OKAY, 1'b0, '0, '0));
    end
    release_core_reset();
    rise = $realtime;
    do
      @(negedge core_clk);
    while (!edge_ready && !fill_ready);
    reopen = $realtime - core_period / 2.0;
    u_ahb.wait_all();
    u_sink.ready_percent = 100;

    foreach (ids[i]) begin
      real taken;
      logic [31:0] status;
      taken = u_ahb.taken_at[ids[i]];
      status = u_ahb.read_data[ids[i]];
      if (!reads[i] && taken > rise)
        fail("bench: an APPLY write of the core reset window was taken after the release");
      if (!reads[i])
        continue;
      if (taken < fall && status != 32'h0000_0001)
        fail($sformatf("core reset window: STATUS %08h taken %0.3f ns before core_rst_n fell, expected 00000001",
                       status, fall - taken));
      if (taken > fall && taken < fall + fabric_period && !status[STATUS_CORE_RESET])
        fail($sformatf("core reset window: STATUS %08h taken at the first fabric edge after core_rst_n fell",
                       status));
      if (taken > fall + fabric_period && taken < reopen && status != 32'h0000_000C)
        fail($sformatf("core reset window: STATUS %08h taken %0.3f ns after core_rst_n fell, expected 0000000C",
                       status, taken - fall));
      if (taken > reopen && (status & 32'hFFFF_FFFB) != 32'h0000_0008)
        fail($sformatf("core reset window: STATUS %08h after the ports reopened", status));
    end
    if (u_ahb.taken_at[ids[hit]] < fall || u_ahb.taken_at[ids[hit]] > fall + fabric_period)
      fail("bench: the core reset window missed its planned read");

    wait_core_reset_status(1'b0);
    u_ahb.read_check(ADDR_STATUS, 32'h0000_0008);
    bring_up(random_config());
    u_ahb.read_check(ADDR_STATUS, 32'd0);
  endtask

  task automatic restart_after_core_reset(real length);
    assert_core_reset(length);
    new_weights();
    push_weight_load(1'b1);
    push_fill(plan_fill(ATOMS, 0));
    put_swap();
    put_segment(fresh_dst(), $urandom_range(1, 8));
    put_flush();
    end_beat();
    release_core_reset();
    drain();
    apply(random_config(), 0);
  endtask

  // the first edges after the release repeat the destination of those before the fall and must start
  // a new segment, whose result the weight load behind them waits for. they read zero features and
  // radial values, so their messages are zero whatever the weights hold. the weights are loaded only
  // behind them, because a weight load ends an open segment by itself.
  task automatic core_reset_inside_segment();
    logic [15:0] dst;
    longint accepted;
    drain();
    dst = fresh_dst();
    accepted = u_score.edges_accepted;
    put_segment(dst, 300);
    end_beat();
    while (u_score.edges_accepted < accepted + 8)
      @(posedge core_clk);
    cycles($urandom_range(4, 60));
    random_delay(core_period);
    assert_core_reset(core_period * $urandom_range(16, 40));
    push_fill(plan_fill(16, 0, 0, 1'b1));
    put_swap();
    for (int i = 0; i < 6; i++)
      put_record(edge_record(dst, {8'($urandom), pick_atom()}, '0));
    put_flush();
    end_beat();
    release_core_reset();
    drain();
    fresh_job(4, 8);
  endtask

  task automatic measure_apply(output int round_trip);
    config_t settings;
    int id;
    put_flush();
    drain();
    settings = varied_config();
    write_changes(settings);
    u_score.apply_open(settings, 0, 1'b0);
    @(negedge fabric_clk);
    id = u_ahb.issue_write(ADDR_APPLY, 32'd1, RESP_OKAY);
    u_ahb.wait_for(id);
    wait_apply_done();
    u_score.apply_close();
    round_trip = int'(($realtime - u_ahb.taken_at[id]) / core_period);
    $display("%s: apply round trip about %0d core cycles as seen through STATUS", test_name, round_trip);
    put_segment(fresh_dst(), 4);
    put_flush();
    drain();
  endtask

  // the APPLY write is issued at a falling fabric edge, presented at the next rising edge and taken at the one after
  task automatic issue_apply_at(output int id, output real taken);
    @(negedge fabric_clk);
    id = u_ahb.issue_write(ADDR_APPLY, 32'd1, RESP_EITHER);
    taken = $realtime + 1.5 * fabric_period;
  endtask

  task automatic core_reset_over_apply();
    int round_trip;
    logic dropped_before;
    measure_apply(round_trip);
    dropped_before = 1'b0;
    for (int offset = -3; offset <= round_trip + 4; offset++) begin
      config_t settings;
      logic [31:0] status;
      logic [31:0] value;
      logic [1:0] resp;
      int id;
      real taken;
      settings = varied_config();
      write_changes(settings);
      u_score.apply_open(settings, 0, 1'b1);
      issue_apply_at(id, taken);
      #(taken + (offset + 0.37) * core_period - $realtime);
      assert_core_reset(core_period * $urandom_range(16, 24));
      u_ahb.wait_for(id);
      if (u_ahb.taken_at[id] < taken - 0.01 || u_ahb.taken_at[id] > taken + 0.01)
        fail("core_reset: the APPLY write was not taken at its planned edge");
      resp = u_ahb.response[id];
      if (offset >= 0 && resp != RESP_OKAY)
        fail($sformatf("core_reset: APPLY taken before the core reset got ERROR (offset %0d)", offset));
      release_core_reset();
      wait_core_reset_status(1'b0);
      read_status(status);
      if (status[STATUS_APPLY_PENDING] || status[STATUS_SATURATED] || status[STATUS_CORE_RESET])
        fail($sformatf("core_reset: STATUS %08h after a core reset at offset %0d of an apply", status, offset));
      if (resp == RESP_ERROR && status[STATUS_APPLY_DROPPED] != dropped_before)
        fail("core_reset: an APPLY answered with ERROR changed apply_dropped");
      if (resp == RESP_OKAY && offset <= 1 && !status[STATUS_APPLY_DROPPED])
        fail($sformatf("core_reset: apply cut by a core reset %0d cycles after it was written is not marked dropped",
                       offset));
      if (resp == RESP_OKAY && offset >= round_trip + 2 && status[STATUS_APPLY_DROPPED])
        fail($sformatf("core_reset: apply completed %0d cycles before the core reset is marked dropped", offset));

      // nothing stays locked, the settings are back at reset and the next apply works
      value = $urandom;
      u_ahb.write(ADDR_SCALE, value);
      staging.scale[0] = value[7:0];
      new_weights();
      push_weight_load(1'b1);
      push_fill(plan_fill(16, 0));
      put_swap();
      put_segment(fresh_dst(), 2);
      put_flush();
      drain();
      apply_changes(varied_config());
      u_ahb.read_check(ADDR_STATUS, 32'd0);
      dropped_before = 1'b0;
      put_segment(fresh_dst(), 2);
      put_flush();
      drain();
    end
  endtask

  task automatic run_core_reset();
    watchdog_cycles = 150000;
    bring_up(random_config());
    u_sink.ready_percent = 40;

    // resets in mid-traffic at random phases
    for (int round = 0; round < 3; round++) begin
      put_segments(20, 1, 32);
      if (round == 1) begin
        push_fill(plan_fill(ATOMS, 0));
        put_swap();
        put_segments(10, 1, 32);
      end
      end_beat();
      if (round == 2) begin
        new_weights();
        push_weight_load(1'b1);
      end
      cycles($urandom_range(150, 400));
      random_delay(core_period);
      restart_after_core_reset(core_period * $urandom_range(16, 40));
    end
    core_reset_inside_segment();

    // a core reset at each cycle of an apply
    drain();
    u_sink.ready_percent = 100;
    core_reset_over_apply();
  endtask

  // fabric reset

  logic [31:0] edge_count_seen = '0;

  task automatic fabric_reset_in_traffic(real length);
    ahb_command_t command;
    logic [31:0] count;
    logic [31:0] value;
    int id;
    assert_fabric_reset(length);
    command = ahb_transfer(1'b1, ADDR_SCALE + 12'd20, 32'h77, RESP_EITHER);
    command.in_reset = 1'b1;
    void'(u_ahb.issue(command));
    value = $urandom;
    id = u_ahb.issue_write(ADDR_SCALE + 12'd8, value, RESP_OKAY);
    release_fabric_reset();
    u_ahb.wait_for(id);
    staging.scale[2] = value[7:0];
    u_ahb.read_check(ADDR_SCALE + 12'd8, {24'd0, value[7:0]});
    u_ahb.read_check(ADDR_SCALE + 12'd20, 32'd1);
    check_some_staging(staging);
    u_ahb.read_check(ADDR_STATUS, 32'd0, 32'h0000_000D);
    for (int i = 0; i < 200; i++) begin
      u_ahb.read(ADDR_EDGE_COUNT, count);
      if (count > 32'(u_score.edges_accepted))
        fail($sformatf("fabric_reset: EDGE_COUNT %0d above the %0d edge records taken", count, u_score.edges_accepted));
      if (count >= edge_count_seen)
        break;
      if (i == 199)
        fail("fabric_reset: EDGE_COUNT did not recover after a fabric reset");
    end
    edge_count_seen = count;
  endtask

  task automatic fabric_reset_over_apply();
    int round_trip;
    measure_apply(round_trip);
    for (int offset = -3; offset <= round_trip + 4; offset++) begin
      config_t settings;
      int id;
      real taken;
      settings = varied_config();
      write_changes(settings);
      u_score.apply_open(settings, 0, 1'b1);
      issue_apply_at(id, taken);
      #(taken + (offset + 0.37) * core_period - $realtime);
      assert_fabric_reset(fabric_period * $urandom_range(8, 10));
      release_fabric_reset();
      u_ahb.wait_for(id);
      u_score.apply_close();
      check_some_staging(CONFIG_RESET);
      u_ahb.read_check(ADDR_STATUS, 32'd0, 32'h0000_0007);

      // the core holds the old or the whole new configuration, never a cleared or mixed one
      put_segment(fresh_dst(), 3);
      put_flush();
      drain();
    end
    apply_changes(varied_config());
    put_segment(fresh_dst(), 3);
  endtask

  task automatic run_fabric_reset();
    watchdog_cycles = 150000;
    bring_up(random_config());
    u_sink.ready_percent = 60;

    // resets in mid-traffic, the core computing on with its applied settings
    for (int round = 0; round < 3; round++) begin
      put_segments(20, 1, 32);
      end_beat();
      cycles($urandom_range(100, 300));
      random_delay(fabric_period);
      fabric_reset_in_traffic(fabric_period * $urandom_range(8, 16));
    end

    // a fabric reset at each cycle of the status handshake
    for (int offset = 0; offset < 12; offset++) begin
      put_segments(3, 1, 16);
      end_beat();
      u_ahb.read_check(ADDR_ID, ID_VALUE);
      repeat (offset)
        @(posedge fabric_clk);
      #(0.3 * fabric_period);
      fabric_reset_in_traffic(fabric_period * 8);
    end

    // a fabric reset at each cycle of an apply
    drain();
    u_sink.ready_percent = 100;
    fabric_reset_over_apply();
  endtask

  // resets at their minimum length

  // new weights, a fill and its swap, then short segments, drained
  task automatic fresh_job(int segments, int longest);
    new_weights();
    push_weight_load(1'b1);
    push_fill(plan_fill(16, 0));
    put_swap();
    put_segments(segments, 1, longest);
    put_flush();
    drain();
  endtask

  // random traffic in flight, with a weight load behind it when asked
  task automatic traffic_in_flight(int segments, bit weights);
    put_segments(segments, 1, 32);
    push_fill(plan_fill(ATOMS, 0));
    put_swap();
    put_segments(6, 1, 16);
    end_beat();
    if (weights) begin
      new_weights();
      push_weight_load(1'b1);
    end
    cycles($urandom_range(100, 300));
  endtask

  task automatic run_reset_min();
    watchdog_cycles = 100000;
    bring_up(random_config());
    u_sink.ready_percent = 70;
    for (int order = 0; order < 4; order++) begin
      logic core_hit;
      logic [31:0] value;
      core_hit = order != 1;

      traffic_in_flight(30, order == 2);
      for (int k = 0; k < 3; k++) begin
        value = $urandom;
        void'(u_ahb.issue_write(ADDR_SCALE + 12'(4 * k), value, RESP_EITHER));
        staging.scale[k] = value[7:0];
      end
      random_delay(2 * fabric_period);

      case (order)
        0: begin
          assert_core_reset(16 * core_period);
          release_core_reset();
        end
        1: begin
          assert_fabric_reset(8 * fabric_period);
          release_fabric_reset();
        end
        2: begin
          assert_fabric_reset(8 * fabric_period);
          #(2.0);
          assert_core_reset(16 * core_period);
          release_core_reset();
          release_fabric_reset();
        end
        default: begin
          assert_fabric_reset(8 * fabric_period);
          #(6.0);
          assert_core_reset(16 * core_period);
          release_fabric_reset();
          release_core_reset();
        end
      endcase

      // short full check
      u_ahb.wait_all();
      cycles(16);
      check_staging(staging);
      if (core_hit) begin
        wait_core_reset_status(1'b0);
        new_weights();
        push_weight_load(1'b1);
        push_fill(plan_fill(ATOMS, 0));
        put_swap();
        apply(random_config(), 0);
      end
      put_segments(20, 1, 16);
      put_flush();
      drain();
      check_counts();
    end
  endtask

  // resets placed on the clock grid

  // eight core periods are three fabric periods, so a reset that falls on this grid meets both clocks
  // at the same phase every time
  real grid_origin = -1.0;

  // whole core periods by which a grid reset is released after the grid
  int release_shift = 0;

  task automatic wait_grid();
    real grid;
    real target;
    grid = 3.0 * fabric_period;
    if (8.0 * core_period < grid - 1.0e-6 || 8.0 * core_period > grid + 1.0e-6)
      fail($sformatf("bench: stepped resets need eight core periods in three fabric periods, core period %0.4f ns",
                     core_period));
    if (grid_origin < 0.0) begin
      grid_origin = $realtime;
      while (edge_distance(grid_origin) < 0.1)
        grid_origin += 0.011;
    end
    target = grid_origin + grid * $ceil(($realtime - grid_origin) / grid - 1.0e-9);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  task automatic grid_core_reset(output real release_at);
    wait_grid();
    assert_core_reset((16 + release_shift) * core_period);
    release_at = core_release_time;
  endtask

  function automatic real fabric_rise_after(real t);
    real first;
    first = fabric_phase + fabric_period / 2.0;
    return first + fabric_period * ($floor((t - first) / fabric_period + 1.0e-6) + 1.0);
  endfunction

  function automatic int fabric_rises_between(real from, real to);
    real first;
    first = fabric_phase + fabric_period / 2.0;
    return int'($floor((to - first) / fabric_period + 1.0e-6) - $floor((from - first) / fabric_period + 1.0e-6));
  endfunction

  task automatic wait_reopen(output real reopen);
    do
      @(negedge core_clk);
    while (!edge_ready && !fill_ready);
    reopen = $realtime - core_period / 2.0;
  endtask

  task automatic check_taken(int id, real planned, string what);
    if (u_ahb.taken_at[id] < planned - 0.01 || u_ahb.taken_at[id] > planned + 0.01)
      fail($sformatf("bench: %s taken at %0.3f ns, planned for %0.3f ns", what, u_ahb.taken_at[id], planned));
  endtask

  // core reset at each cycle of the status handshake

  task automatic check_status_cleared();
    logic [31:0] status;
    logic [31:0] edges;
    logic [31:0] results;
    wait_core_reset_status(1'b0);
    read_status(status);
    u_ahb.read(ADDR_EDGE_COUNT, edges);
    u_ahb.read(ADDR_RESULT_COUNT, results);
    if (status != 32'd0 || edges != 32'd0 || results != 32'd0)
      fail($sformatf("%s: STATUS %08h EDGE_COUNT %0d RESULT_COUNT %0d after a core reset, before any new traffic",
                     test_name, status, edges, results));
  endtask

  // the handshake starts again at each release, so a reset placed a fixed time after the release meets it at
  // the same point; a value read is at most 8 core and 12 fabric cycles old (37.5 ns), so no round is longer
  // than the 40 steps of one core cycle
  task automatic run_reset_status();
    localparam int SPACING = 640;
    localparam int STEPS = 40;
    real release_at;
    real slack_least;
    watchdog_cycles = 60000;
    bring_up(random_config(), 16);
    u_sink.ready_percent = 60;
    put_segments(8, 1, 12);
    end_beat();
    cycles(100);
    grid_core_reset(release_at);
    release_core_reset();
    slack_least = 1.0e9;

    for (int offset = 0; offset <= STEPS; offset++) begin
      real fall;
      int length;

      // status read and apply after the reset
      check_status_cleared();
      apply_changes(varied_config());
      fresh_job(6, 12);
      check_counts();
      if (offset == STEPS)
        break;

      // traffic in flight, and the next reset one core cycle later in the round than the last
      put_segments(8, 1, 16);
      end_beat();
      fall = release_at + (SPACING + offset + 0.37) * core_period;
      if (fall - $realtime < slack_least)
        slack_least = fall - $realtime;
      if ($realtime > fall)
        fail("bench: reset_status recovery outran its spacing");
      #(fall - $realtime);
      length = 17;
      while ((offset + length) % 8 != 0)
        length++;
      assert_core_reset((length - 0.37) * core_period);
      release_at += (SPACING + offset + length) * core_period;
      release_core_reset();
    end
    $display("%s: core reset at %0d consecutive core cycles of the status round, %0.1f ns of spacing to spare",
             test_name, STEPS, slack_least);
  endtask

  // release of the core reset into the fabric domain

  task automatic hold_pending_apply(config_t settings);
    u_sink.ready_percent = 0;
    for (int s = 0; s < 64; s++)
      put_segment(fresh_dst(), 1);
    put_flush();
    wait_edges_taken();
    cycles(300);
    u_score.apply_open(settings, 0, 1'b1);
    u_ahb.write(ADDR_APPLY, 32'd1);
    u_ahb.read_check(ADDR_STATUS, 32'd1);
  endtask

  task automatic run_reset_release();
    logic [31:0] seen[int];
    int opened[2];
    int fall;
    real release_at;
    real reopen;
    watchdog_cycles = 60000;
    bring_up(random_config(), 16);
    put_segments(6, 1, 12);
    put_flush();
    drain();

    // STATUS at every fabric edge after the release, odd edges in one pass and even ones in the other
    for (int pass = 0; pass < 2; pass++) begin
      int ids[$];
      real first;
      grid_core_reset(release_at);
      first = fabric_rise_after(release_at);
      fork
        begin
          #(first + (pass - 1.5) * fabric_period - $realtime);
          for (int i = 0; i < 8; i++)
            ids.push_back(u_ahb.issue_read(ADDR_STATUS, RESP_OKAY, 1'b0, '0, '0));
        end
        begin
          release_core_reset();
          wait_reopen(reopen);
        end
      join
      u_ahb.wait_all();
      opened[pass] = fabric_rises_between(release_at, reopen);
      foreach (ids[i]) begin
        int rise;
        rise = 1 + pass + 2 * i;
        check_taken(ids[i], first + (rise - 1) * fabric_period, "STATUS read of the release window");
        seen[rise] = u_ahb.read_data[ids[i]];
      end
    end
    if (opened[0] != opened[1])
      fail("bench: the core ports reopened at different fabric edges after two releases on the grid");

    fall = 0;
    for (int rise = 1; rise <= 16; rise++) begin
      if ((seen[rise] & ~(32'd1 << STATUS_CORE_RESET)) != 32'd0)
        fail($sformatf("reset_release: STATUS %08h at fabric edge %0d after the release, expected 00000004 or 0",
                       seen[rise], rise));
      if (!seen[rise][STATUS_CORE_RESET] && fall == 0)
        fall = rise;
      if (seen[rise][STATUS_CORE_RESET] && fall != 0)
        fail($sformatf("reset_release: STATUS.core_reset set again at fabric edge %0d, clear from edge %0d",
                       rise, fall));
    end
    if (fall == 0)
      fail("reset_release: STATUS.core_reset still set 16 fabric edges after the release");
    $display("%s: core ports reopen after fabric edge %0d of the release, core_reset falls at edge %0d",
             test_name, opened[0], fall);
    if (fall - opened[0] < 2 || fall - opened[0] > 3)
      fail($sformatf("reset_release: core_reset fell %0d fabric edges after the core ports reopened, not 2 or 3",
                     fall - opened[0]));

    // APPLY written at each fabric edge from the release to three edges past the fall, every other one
    // after a pending apply that the reset drops
    for (int rise = 0; rise <= fall + 3; rise++) begin
      config_t settings;
      logic dropped;
      logic accepted;
      logic [31:0] status;
      int write_id;
      int read_id;
      int read_rise;
      string history;
      string answer;
      real first;
      dropped = rise % 2 == 1;
      settings = varied_config();
      write_changes(settings);
      if (dropped)
        hold_pending_apply(settings);
      grid_core_reset(release_at);
      u_sink.ready_percent = 100;
      first = fabric_rise_after(release_at);
      fork
        begin
          #(first + (rise - 2.5) * fabric_period - $realtime);
          write_id = u_ahb.issue_write(ADDR_APPLY, 32'd1, RESP_EITHER);
          read_id = u_ahb.issue_read(ADDR_STATUS, RESP_OKAY, 1'b0, '0, '0);
        end
        begin
          release_core_reset();
          wait_reopen(reopen);
        end
      join
      u_ahb.wait_all();
      check_taken(write_id, first + (rise - 1) * fabric_period, "stepped APPLY write");
      accepted = u_ahb.response[write_id] == RESP_OKAY;
      status = u_ahb.read_data[read_id];
      read_rise = fabric_rises_between(release_at, u_ahb.taken_at[read_id]);
      history = dropped ? ", an apply dropped by the reset" : "";
      answer = accepted ? "OKAY" : "ERROR";
      $display("%s: APPLY at fabric edge %0d after the release, %0d after the reopen%s: %s, STATUS %08h at edge %0d",
               test_name, rise, rise - opened[0], history, answer, status, read_rise);
      if (accepted != (rise > fall))
        fail($sformatf("reset_release: APPLY at fabric edge %0d after the release got %s, core_reset fell at edge %0d",
                       rise, accepted ? "OKAY" : "ERROR", fall));
      if (status != {28'd0, dropped && !accepted, read_rise < fall, 1'b0, accepted})
        fail($sformatf("reset_release: STATUS %08h read at fabric edge %0d, after the APPLY write", status, read_rise));

      // an accepted apply is taken by the core, a refused one changes nothing
      if (accepted) begin
        u_score.apply_open(settings, 0, 1'b0);
        wait_apply_done();
        u_score.apply_close();
      end
      wait_core_reset_status(1'b0);
      u_ahb.read_check(ADDR_STATUS, {28'd0, dropped && !accepted, 3'd0});
      fresh_job(4, 8);
      if (!accepted) begin
        apply_changes(varied_config());
        put_segments(3, 1, 8);
        put_flush();
        drain();
      end
    end
  endtask

  // both resets, the core's first, released in one cycle with traffic waiting

  logic hold_watch = 1'b0;
  logic first_edge_watch = 1'b0;
  logic first_fill_watch = 1'b0;
  logic [255:0] first_edge;
  logic [138:0] first_fill;

  always @(posedge core_clk) begin
    if (hold_watch && (edge_valid && edge_ready || fill_valid && fill_ready || result_valid && result_ready))
      fail($sformatf("%s: a handshake completed before the release of both resets", test_name));
    if (first_edge_watch && core_rst_n && edge_valid && edge_ready) begin
      if (edge_data != first_edge)
        fail($sformatf("%s: the first edge beat after the release is not the one waiting at the release", test_name));
      first_edge_watch = 1'b0;
    end
    if (first_fill_watch && core_rst_n && fill_valid && fill_ready) begin
      if ({fill_kind, fill_addr, fill_last, fill_data} != first_fill)
        fail($sformatf("%s: the first fill beat after the release is not the one waiting at the release", test_name));
      first_fill_watch = 1'b0;
    end
  end

  function automatic logic core_rise_between(real from, real to);
    return $floor((to - core_period / 2.0) / core_period) != $floor((from - core_period / 2.0) / core_period);
  endfunction

  // a positive gap releases the core reset first
  task automatic release_together(real gap);
    real start;
    real apart;
    apart = gap < 0.0 ? -gap : gap;
    start = core_release_time > fabric_release_time ? core_release_time : fabric_release_time;
    if ($realtime < start)
      #(start - $realtime);
    while (edge_distance($realtime) < 0.03 || edge_distance($realtime + apart) < 0.03
           || core_rise_between($realtime, $realtime + apart))
      #(0.011);
    hold_watch = 1'b0;
    first_edge_watch = edge_valid;
    first_edge = edge_data;
    first_fill_watch = fill_valid;
    first_fill = {fill_kind, fill_addr, fill_last, fill_data};
    if (gap == 0.0) begin
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
    end else if (gap > 0.0) begin
      core_rst_n = 1'b1;
      #(apart);
      fabric_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
      #(apart);
      core_rst_n = 1'b1;
    end
  endtask

  task automatic run_reset_overlap();
    real gaps[4];
    watchdog_cycles = 80000;
    gaps = '{0.0, 0.0, 0.4, -0.4};
    bring_up(random_config());
    u_sink.ready_percent = 70;
    foreach (gaps[round]) begin
      ahb_command_t command;
      logic [31:0] value;
      int id;
      real core_fall;
      string order;

      traffic_in_flight(20, round == 1);
      for (int k = 0; k < 3; k++)
        void'(u_ahb.issue_write(ADDR_SCALE + 12'(4 * k), $urandom, RESP_EITHER));
      random_delay(2 * fabric_period);

      // core reset first, the fabric reset at its minimum length a little later
      assert_core_reset(48 * core_period);
      core_fall = $realtime;
      hold_watch = 1'b1;
      random_delay(6.0);
      assert_fabric_reset(8 * fabric_period);
      core_release_time = fabric_release_time;
      if (gaps[round] == 0.0)
        order = "at once";
      else if (gaps[round] > 0.0)
        order = "core first, in one core cycle";
      else
        order = "fabric first, in one core cycle";
      $display("%s: core reset %0.3f ns ahead of the fabric reset, both released %s", test_name,
               $realtime - core_fall, order);

      // beats and transfers waiting through the release
      new_weights();
      push_weight_load(1'b1);
      push_fill(plan_fill(ATOMS, 0));
      put_swap();
      put_segment(fresh_dst(), $urandom_range(1, 8));
      put_flush();
      end_beat();
      command = ahb_transfer(1'b1, ADDR_SCALE + 12'd20, 32'h77, RESP_EITHER);
      command.in_reset = 1'b1;
      void'(u_ahb.issue(command));
      value = $urandom;
      id = u_ahb.issue_write(ADDR_SCALE + 12'd8, value, RESP_OKAY);
      staging.scale[2] = value[7:0];
      void'(u_ahb.issue_read(ADDR_SCALE + 12'd8, RESP_OKAY, 1'b1, {24'd0, value[7:0]}, '1));
      cycles(4);
      if (!edge_valid || !fill_valid)
        fail("bench: reset_overlap has no beat waiting at the release");
      release_together(gaps[round]);

      // the waiting beats and the first transfer go through
      cycles(10);
      if (first_edge_watch || first_fill_watch)
        fail($sformatf("%s: the beats waiting at the release were not accepted within 10 core cycles", test_name));
      u_ahb.wait_all();
      if (u_ahb.response[id] != RESP_OKAY)
        fail($sformatf("%s: the write waiting at the release was not taken", test_name));
      u_ahb.read_check(ADDR_SCALE + 12'd20, 32'd1);
      check_staging(staging);
      wait_core_reset_status(1'b0);
      u_ahb.read_check(ADDR_STATUS, 32'd0);
      drain();
      apply(random_config(), 0);
      put_segments(20, 1, 16);
      put_flush();
      drain();
      check_counts();
    end
  endtask

  // transfers in the first fabric edges after a fabric reset

  // a read just before the reset leaves this scale in ahb_hrdata, and no transfer of the release expects it
  localparam logic [7:0] MARK_SCALE = 8'h5A;

  function automatic ahb_command_t other_transfer(int waits);
    ahb_command_t command;
    command = ahb_transfer(1'($urandom), 12'($urandom), $urandom, RESP_OKAY);
    command.select = 1'b0;
    command.other = 1'b1;
    command.other_waits = waits;
    return command;
  endfunction

  // kinds 0 to 2 write a staging register, 3 to 5 read ID, STATUS and a staging register, 6 writes APPLY
  // with the core running and 7 with the core in reset
  task automatic release_transfer(int at, int kind, logic waited);
    ahb_command_t command;
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    int id;
    int k;
    int ended;
    int last;
    real release_at;

    // an apply after the reset copies the reset values, so the core must hold other settings
    if (kind == 6)
      apply(random_config(), 0);
    u_ahb.write(ADDR_SCALE + 12'd28, {24'($urandom), MARK_SCALE});
    u_ahb.read_check(ADDR_SCALE + 12'd28, {24'd0, MARK_SCALE});
    if (kind == 7)
      assert_core_reset(80 * core_period);
    assert_fabric_reset(fabric_period * $urandom_range(8, 12));

    // other slaves' transfers take the edges ahead of the engine's
    if (waited && at > 2)
      void'(u_ahb.issue(other_transfer(at - 2)));
    else
      repeat (at - 1)
        void'(u_ahb.issue(other_transfer(0)));

    k = $urandom_range(CHANNELS - 1);
    case (kind)
      0: begin
        value = {27'($urandom), 5'($urandom_range(1, 31))};
        address = ADDR_SHIFT;
        expected = {27'd0, value[4:0]};
        staging.shift = value[4:0];
      end
      1: begin
        value = {31'($urandom), 1'b1};
        address = ADDR_CONTROL;
        expected = 32'd1;
        staging.bypass = 1'b1;
      end
      2: begin
        value = {24'($urandom), 8'($urandom_range(2, 255))};
        if (value[7:0] == MARK_SCALE)
          value[7:0] = ~MARK_SCALE;
        address = ADDR_SCALE + 12'(4 * k);
        expected = {24'd0, value[7:0]};
        staging.scale[k] = value[7:0];
      end
      3: begin
        address = ADDR_ID;
        expected = ID_VALUE;
      end
      4: begin
        address = ADDR_STATUS;
        expected = 32'd0;
      end
      5: begin
        address = k % 3 == 0 ? ADDR_CONTROL : k % 3 == 1 ? ADDR_SHIFT : ADDR_SCALE + 12'(4 * k);
        expected = k % 3 == 2 ? 32'd1 : 32'd0;
      end
      default: begin
        value = {31'($urandom), 1'b1};
        address = ADDR_APPLY;
      end
    endcase
    command = ahb_transfer(kind < 3 || kind > 5, address, value, kind == 7 ? RESP_ERROR : RESP_OKAY);
    if (!command.write) begin
      command.check_data = 1'b1;
      command.expect_data = expected;
      if (kind == 4)
        command.data_mask = ~(32'd1 << STATUS_SATURATED);
    end
    id = u_ahb.issue(command);

    // STATUS in the data phase of the APPLY write
    if (kind == 6) begin
      void'(u_ahb.issue_read(ADDR_STATUS, RESP_OKAY, 1'b1, 32'd1, ~(32'd1 << STATUS_SATURATED)));
      u_score.apply_open(CONFIG_RESET, 0, 1'b0);
    end
    if (kind == 7)
      void'(u_ahb.issue_read(ADDR_STATUS, RESP_OKAY, 1'b1, 32'd4, ~(32'd1 << STATUS_SATURATED)));

    release_fabric_reset();
    release_at = $realtime;
    u_ahb.wait_all();
    check_taken(id, fabric_rise_after(release_at) + (at - 1) * fabric_period, "transfer after the fabric release");

    if (kind < 3) begin
      u_ahb.read_check(address, expected);
      check_some_staging(staging);
    end

    // performed at the fifth fabric edge after the release, or the sixth
    ended = fabric_rises_between(release_at, u_ahb.done_at[id]);
    last = command.write && kind != 7 ? 7 : 8;
    if (ended < last - 1 || ended > last)
      fail($sformatf("release_transfer: %s of %03h taken at fabric edge %0d after the release ended at edge %0d, not %0d or %0d",
                     command.write ? "write" : "read", address, at, ended, last - 1, last));
    if (kind == 6) begin
      wait_apply_done();
      u_score.apply_close();
      put_segments(3, 1, 4);
      put_flush();
      drain();
    end
    if (kind == 7) begin
      release_core_reset();
      wait_core_reset_status(1'b0);
      u_ahb.read_check(ADDR_STATUS, 32'd0, ~(32'd1 << STATUS_SATURATED));
      new_weights();
      push_weight_load(1'b1);
      push_fill(plan_fill(16, 0));
      put_swap();
      put_segments(2, 1, 4);
      put_flush();
      drain();
    end
  endtask

  task automatic run_release_transfer();
    watchdog_cycles = 60000;
    bring_up(random_config(), 16);
    u_ahb.default_slave = 1'b1;
    for (int at = 1; at <= 5; at++)
      for (int kind = 0; kind < 8; kind++)
        release_transfer(at, kind, 1'((at + kind) % 2));
    u_ahb.default_slave = 1'b0;
  endtask

  // status snapshot after a fabric reset

  real result_times[$];
  real edge_times[$];

  always @(posedge core_clk) begin
    if (armed && core_rst_n && result_valid && result_ready)
      result_times.push_back($realtime);
    if (armed && core_rst_n && edge_valid && edge_ready)
      for (int r = 0; r < 2; r++)
        if (edge_data[128*r + 96 +: 2] == RECORD_EDGE)
          edge_times.push_back($realtime);
  end

  always @(negedge core_rst_n) begin
    result_times.delete();
    edge_times.delete();
  end

  function automatic int count_before(ref real times[$], input real t);
    int low;
    int high;
    low = 0;
    high = times.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (times[middle] < t)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // oldest snapshot that a read may return, counted back from the end of its data phase
  function automatic real snapshot_age();
    return 8 * core_period + 12 * fabric_period;
  endfunction

  task automatic snapshot_fabric_reset(int length, logic [11:0] address);
    int ids[$];
    logic [31:0] last;
    string name;
    real release_at;
    name = address == ADDR_RESULT_COUNT ? "RESULT_COUNT" : "EDGE_COUNT";
    assert_fabric_reset(length * fabric_period);
    for (int i = 0; i < 24; i++)
      ids.push_back(u_ahb.issue_read(address, RESP_OKAY, 1'b0, '0, '0));
    release_fabric_reset();
    release_at = $realtime;
    u_ahb.wait_all();

    // a value was taken after the release and at most the snapshot age before its read ended
    last = '0;
    foreach (ids[i]) begin
      logic [31:0] value;
      real ended;
      real oldest;
      int least;
      int most;
      value = u_ahb.read_data[ids[i]];
      ended = u_ahb.done_at[ids[i]];
      if (value == 0 && last != 0)
        fail($sformatf("snapshot_fabric: %s read 0 after %0d", name, last));
      if (value < last)
        fail($sformatf("snapshot_fabric: %s fell from %0d to %0d", name, last, value));
      last = value;
      if (value == 0)
        continue;
      oldest = ended - snapshot_age();
      if (oldest < release_at)
        oldest = release_at;
      least = count_before(result_times, oldest);
      most = address == ADDR_RESULT_COUNT ? count_before(result_times, ended) : count_before(edge_times, ended);
      if (value < least || value > most) begin
        string age;
        age = "";
        if (address == ADDR_RESULT_COUNT && value < least)
          age = $sformatf(", taken at least %0.1f ns before the read ended", ended - result_times[value]);
        fail($sformatf("snapshot_fabric: %s %0d read %0.3f ns after a fabric reset of %0d cycles, expected %0d to %0d%s",
                       name, value, ended - release_at, length, least, most, age));
      end
    end
    if (last == 0)
      fail($sformatf("snapshot_fabric: %s still 0 %0.1f ns after a fabric reset", name,
                     u_ahb.done_at[ids[ids.size() - 1]] - release_at));
  endtask

  task automatic run_snapshot_fabric();
    int lengths[5];
    watchdog_cycles = 60000;
    lengths = '{8, 12, 20, 40, 80};
    bring_up(random_config(), 16);
    u_sink.ready_percent = 100;

    // single-edge segments at about the rate that eight tiles complete them, results flowing before the first reset
    u_edge.gap_percent = 67;
    put_segments(100, 1, 1);
    cycles(150);
    foreach (lengths[i]) begin
      for (int pass = 0; pass < 2; pass++) begin
        put_segments(int'(0.7 * (lengths[i] * fabric_period + 200.0) / core_period), 1, 1);
        end_beat();
        cycles($urandom_range(40, 80));
        random_delay(fabric_period);
        snapshot_fabric_reset(lengths[i], pass == 0 ? ADDR_RESULT_COUNT : ADDR_EDGE_COUNT);
      end
    end
    u_edge.gap_percent = 0;
  endtask

  // core reset just ahead of a RESULT_COUNT read

  // weights, a small fill and single-edge segments, waiting at the ports for the next release
  function automatic void restart_job(int segments);
    new_weights();
    push_weight_load(1'b1);
    push_fill(plan_fill(4, 0));
    put_swap();
    put_segments(segments, 1, 1);
    put_flush();
    end_beat();
  endfunction

  // the core release is on the grid, so the status round runs the same way after every release; RESULT_COUNT
  // is read at every fabric edge of the window, the even ones after one release and the odd ones after the next
  task automatic find_copies(real lead, int edges, ref real release_at, ref int copies[$]);
    logic [31:0] seen[int];
    for (int pass = 0; pass < 2; pass++) begin
      int ids[$];
      real first;
      restart_job(96);
      release_core_reset();
      first = fabric_rise_after(release_at + lead);
      #(first + (pass - 1.5) * fabric_period - $realtime);
      for (int offset = pass; offset <= edges + 1; offset += 2)
        ids.push_back(u_ahb.issue_read(ADDR_RESULT_COUNT, RESP_OKAY, 1'b0, '0, '0));
      u_ahb.wait_all();
      foreach (ids[i]) begin
        check_taken(ids[i], first + (pass + 2 * i) * fabric_period, "RESULT_COUNT read of the copy search");
        seen[pass + 2 * i] = u_ahb.read_data[ids[i]];
      end
      drain();
      grid_core_reset(release_at);
    end

    // a copy at edge c changes the value read at c in one pass and at c + 1 in the other
    for (int offset = 2; offset < edges; offset++)
      if (seen[offset] != seen[offset - 2] && seen[offset + 1] != seen[offset - 1])
        copies.push_back(offset);
    if (copies.size() == 0)
      fail($sformatf("bench: RESULT_COUNT took no new copy in %0d fabric edges of traffic", edges));
  endtask

  // the read is taken at the first fabric edge after the fall and its data at the second
  task automatic core_reset_before_read(real lead, int offset, real ahead, ref real release_at);
    real read_edge;
    real fall;
    int least;
    int most;
    int id;
    logic [31:0] value;
    restart_job(8);
    release_core_reset();
    read_edge = fabric_rise_after(release_at + lead) + offset * fabric_period;
    fall = read_edge - ahead;
    while (edge_distance(fall) < 0.035)
      fall += ahead > fabric_period / 2.0 ? 0.012 : -0.012;
    #(read_edge - 1.5 * fabric_period - $realtime);
    id = u_ahb.issue_read(ADDR_RESULT_COUNT, RESP_OKAY, 1'b0, '0, '0);
    #(fall - $realtime);

    // the count before the fall, and the least a snapshot young enough for the read can hold
    least = count_before(result_times, read_edge + 2 * fabric_period - snapshot_age());
    most = result_times.size();
    if (least == 0)
      fail("bench: no result accepted early enough ahead of the snapshot_core read");

    // the next release falls on the grid
    release_at = grid_origin + 3.0 * fabric_period * $ceil((fall + 16 * core_period - grid_origin) / (3.0 * fabric_period))
                 + release_shift * core_period;
    assert_core_reset(release_at - fall);
    if ($realtime > fall + 0.001)
      fail("bench: snapshot_core moved the fall of core_rst_n off its planned time");
    u_ahb.wait_for(id);
    check_taken(id, read_edge, "RESULT_COUNT read after the fall of core_rst_n");
    value = u_ahb.read_data[id];
    if (value < least || value > most)
      fail($sformatf("snapshot_core: RESULT_COUNT %0d with core_rst_n falling %0.3f ns before the read was taken, expected the count from before the reset, %0d to %0d",
                     value, read_edge - fall, least, most));
  endtask

  // time from the last rising core edge to t
  function automatic real core_gap(real t);
    real first;
    first = core_period / 2.0;
    return t - first - core_period * $floor((t - first) / core_period + 1.0e-6);
  endfunction

  // a fall whose third core edge comes before the copying fabric edge reloads the snapshot under that copy. the
  // falls that can do this span 0.625 ns less the gap from the last core edge to the copying edge, so the release
  // is moved by whole core periods until that gap is under half a core period and the span is wider than the
  // 0.1 ns step. the fall then sweeps one fabric cycle at the copying edge, and five steps at the edges either side
  task automatic run_snapshot_core();
    localparam int EDGES = 12;
    int copies[$];
    real release_at;
    real lead;
    real copy_edge;
    watchdog_cycles = 400000;
    bring_up(random_config(), 16);
    put_flush();
    drain();
    lead = 150.0 + snapshot_age();
    wait_grid();
    for (release_shift = 0; release_shift < 8; release_shift++) begin
      if (edge_distance(grid_origin + release_shift * core_period) < 0.05)
        continue;
      grid_core_reset(release_at);
      copies.delete();
      find_copies(lead, EDGES, release_at, copies);
      copy_edge = fabric_rise_after(release_at + lead) + copies[0] * fabric_period;
      if (core_gap(copy_edge) < core_period / 2.0)
        break;
      release_core_reset();
    end
    if (release_shift == 8)
      fail("bench: snapshot_core found no release whose copying edge follows a core edge closely");
    $display("%s: RESULT_COUNT takes a new copy at fabric edge %0d of the window, %0.3f ns after a core edge, release %0d core periods after the grid",
             test_name, copies[0], core_gap(copy_edge), release_shift);
    for (int side = -1; side <= 1; side++)
      for (int step = 0; step < 25; step++)
        if (side == 0 || step % 6 == 0)
          core_reset_before_read(lead, copies[0] + side, fabric_period - 0.04 - 0.1 * step, release_at);
    release_shift = 0;
    restart_job(4);
    release_core_reset();
  endtask

  // random two-state start

  // the core reset falls before the first core edge, since the RTL's assertions are disabled only by the
  // core reset register, which a random start leaves open until that edge
  task automatic start_random();
    real core_fall;
    real fabric_fall;
    #0.05;
    if (ahb_hrdata == '0 && result_data == '0)
      fail("reset_random: the design's registers start at zero, the run needs a random start (+verilator+rand+reset+2)");
    #0.15;
    assert_core_reset(16 * core_period);
    core_fall = $realtime;
    fabric_fall = $realtime + 0.001 + (3 * fabric_period) * $urandom_range(1000) / 1000.0;
    #(fabric_fall - $realtime);
    assert_fabric_reset(8 * fabric_period);
    armed = 1'b1;
    $display("reset_random: random start, ahb_hrdata %08h, core reset at %0.3f ns, fabric reset %0.3f ns later",
             ahb_hrdata, core_fall, $realtime - core_fall);
    fork
      release_core_reset();
      release_fabric_reset();
    join
    repeat (6) @(posedge fabric_clk);
  endtask

  task automatic run_reset_random();
    watchdog_cycles = 60000;

    // register interface and engine at their reset values
    u_ahb.read_check(ADDR_ID, ID_VALUE);
    check_staging(CONFIG_RESET);
    wait_core_reset_status(1'b0);
    u_ahb.read_check(ADDR_STATUS, 32'd0);
    u_ahb.read_check(ADDR_EDGE_COUNT, 32'd0);
    u_ahb.read_check(ADDR_RESULT_COUNT, 32'd0);
    new_weights();
    push_weight_load(1'b1);
    push_fill(plan_fill(ATOMS, 0));
    put_swap();
    put_segments(20, 1, 16);
    put_flush();
    drain();
    check_counts();

    // then with an applied configuration
    u_sink.ready_percent = 60;
    apply(random_config(), 0);
    put_segments(40, 1, 32);
    push_fill(plan_fill(ATOMS, 0));
    put_swap();
    put_segments(20, 1, 32);
    put_flush();
    drain();
    check_counts();
  endtask

  // saturation

  task automatic run_saturate();
    config_t settings;
    logic [15:0] dst;
    logic [31:0] status;
    logic [63:0] rbf;
    watchdog_cycles = 1000000;
    for (int a = 0; a < WEIGHT_WORDS; a++)
      weights_now[a] = '0;
    weights_now[16] = {8{8'd1}};
    weights_now[40] = {8{8'd1}};
    settings = CONFIG_RESET;
    settings.bypass = 1'b1;
    push_weight_load(1'b1);
    push_fill(plan_fill(ATOMS, 0));
    apply(settings, 0);
    put_swap();

    // 66,053 messages of +127 pass 8,388,607, and a few more keep the sum out of range for a whole group
    dst = fresh_dst();
    for (int i = 0; i < 66060; i++) begin
      rbf = random_word();
      rbf[7:0] = 8'd127;
      put_record(edge_record(dst, {8'($urandom), pick_atom()}, rbf));
    end
    put_flush();
    drain(1000000);
    u_score.settle(1'b0);
    if (!u_score.saturation_seen)
      fail("saturate: the expected result did not saturate");
    read_status(status);
    if (!status[STATUS_SATURATED])
      fail("saturate: STATUS.saturated not set after a sum passed 8,388,607");
    apply(settings, 0);
    u_ahb.read_check(ADDR_STATUS, 32'd0);
  endtask

  // fairness of the result merge

  task automatic run_fairness();
    watchdog_cycles = 60000;
    bring_up(random_config());
    u_sink.ready_percent = 25;

    // a fair merge serves each tile once in eight grants, one every 32 cycles with the port ready one
    // cycle in four, and about 60 entries of the same tile wait ahead of a segment (about 1,900 cycles)
    // while a plain round robin gives the first tile 1/54 of the grants and waits near 10,000 cycles
    u_score.latency_limit = 3000;
    for (int s = 0; s < 1200; s++)
      put_segment(fresh_dst(), 1);
    put_flush();
    drain();
    u_score.latency_limit = 0;
    $display("fairness: worst wait %0d cycles from closing record to result", u_score.latency_worst);
    u_sink.ready_percent = 100;
  endtask

  // vectors of the reference model

  logic [63:0] model_weights[WEIGHT_WORDS];
  logic [127:0] model_features[ATOMS];
  logic [31:0] model_config[18];
  logic [255:0] model_beats[8192];
  logic [399:0] model_results[2048];
  logic [31:0] model_sizes[2];

  task automatic run_model();
    config_t settings;
    logic used[];
    watchdog_cycles = 60000;
    model_sizes[0] = '0;
    model_sizes[1] = '0;
    $readmemh("tests/cases/model_sizes.hex", model_sizes);
    if (model_sizes[0] == 0 || model_sizes[1] == 0 || model_sizes[0] > 8192 || model_sizes[1] > 2048)
      fail("model: tests/cases/model_sizes.hex is missing or out of range");
    $readmemh("tests/cases/model_weights.hex", model_weights);
    $readmemh("tests/cases/model_features.hex", model_features);
    $readmemh("tests/cases/model_config.hex", model_config);
    $readmemh("tests/cases/model_beats.hex", model_beats, 0, model_sizes[0] - 1);
    $readmemh("tests/cases/model_results.hex", model_results, 0, model_sizes[1] - 1);

    for (int a = 0; a < WEIGHT_WORDS; a++)
      weights_now[a] = model_weights[a];
    push_weight_load(1'b0);
    for (int atom = 0; atom < ATOMS; atom++)
      u_fill.push('{kind: FILL_FEATURE, addr: 8'(atom), last: atom == ATOMS - 1, data: model_features[atom]});
    for (int k = 0; k < CHANNELS; k++)
      settings.scale[k] = model_config[k][7:0];
    settings.shift = model_config[16][4:0];
    settings.bypass = model_config[17][0];
    apply(settings, 0);
    for (int b = 0; b < model_sizes[0]; b++)
      u_edge.push(model_beats[b]);
    drain();

    // the model's results as a multiset
    if (u_score.received.size() != model_sizes[1])
      fail($sformatf("model: %0d results left the port, the model gives %0d", u_score.received.size(), model_sizes[1]));
    used = new[u_score.received.size()];
    foreach (used[i])
      used[i] = 1'b0;
    for (int r = 0; r < model_sizes[1]; r++) begin
      logic found;
      found = 1'b0;
      foreach (u_score.received[i]) begin
        if (!used[i] && u_score.received[i] == model_results[r]) begin
          used[i] = 1'b1;
          found = 1'b1;
          break;
        end
      end
      if (!found)
        fail($sformatf("model: result %0d of the model never left the port: %s", r, result_text(model_results[r])));
    end
    $display("model: %0d results match the reference model", model_sizes[1]);
  endtask


  // one run may chain several tests, as in +test=core_reset+reset_status
  function automatic void split_tests(string names, ref string tests[$]);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == "+") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic next_test();
    put_flush();
    end_beat();
    drain();
    u_ahb.wait_all();
    check_counts();
    u_sink.ready_percent = 100;
    u_edge.gap_percent = 0;
    u_fill.gap_percent = 0;
    u_ahb.idle_percent = 0;
    u_score.latency_limit = 0;
  endtask

  initial begin
    int seed;
    real phase_fraction;
    string tests[$];
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    split_tests(run_name, tests);
    test_name = tests[0];
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9375;
    void'($urandom(seed));

    // the fabric phase keeps its edges at least 50 ps from every core edge at 0.9375 ns
    phase_fraction = $urandom_range(1000) / 1000.0;
    fabric_phase = 0.05 + 0.05 * phase_fraction + 0.15625 * $urandom_range(2) + 0.46875 * $urandom_range(3);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_phase);
        forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none

    if (test_name == "reset_random")
      start_random();
    else
      reset_both_at_start();
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0)
        next_test();
      watchdog_base = u_score.cycle;
      case (test_name)
        "workload": run_workload();
        "stalls": run_stalls();
        "swaps": run_swaps();
        "reload": run_reload();
        "close": run_close();
        "ahb": run_ahb();
        "core_reset": run_core_reset();
        "fabric_reset": run_fabric_reset();
        "reset_min": run_reset_min();
        "reset_status": run_reset_status();
        "reset_release": run_reset_release();
        "reset_overlap": run_reset_overlap();
        "release_transfer": run_release_transfer();
        "snapshot_fabric": run_snapshot_fabric();
        "snapshot_core": run_snapshot_core();
        "reset_random": begin
          if (i > 0)
            fail("bench: reset_random starts from power-up, so it must come first in +test=");
          run_reset_random();
        end
        "saturate": run_saturate();
        "fairness": run_fairness();
        "model": run_model();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
