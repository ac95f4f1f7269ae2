`timescale 1ns/1fs

module emu_tb_ahb_master
  import emu_bench_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        armed,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  ahb_command_t commands[$];
  ahb_command_t address_phase;
  ahb_command_t data_phase;
  logic data_active = 1'b0;
  int data_waits = 0;
  logic error_seen = 1'b0;
  logic other_ready = 1'b1;
  logic other_active = 1'b0;
  int other_left = 0;

  // with default_slave set, the default slave holds the data phase through a fabric reset, so the bus takes
  // the first address phase after the release whatever ahb_hreadyout does
  logic default_slave = 1'b0;

  // a transfer taken in the first fabric edges after the release is held
  // until the register interface has left reset
  localparam int HELD_EDGES = 5;
  localparam int HELD_WAITS = 6;
  int release_edges = 0;
  logic data_held = 1'b0;

  int next_id = 0;
  logic finished[int];
  logic [1:0] response[int];
  logic [31:0] read_data[int];
  real taken_at[int];
  real done_at[int];

  int idle_percent = 0;
  int transfers = 0;
  int errors = 0;

  // ahb_hrdata between reads
  logic read_held = 1'b0;
  logic [31:0] held_data;

  // another slave's data phase drives the shared ready while it inserts wait states
  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  function automatic void present(ahb_command_t command);
    address_phase = command;
    ahb_hsel <= command.select;
    ahb_htrans <= command.trans;
    ahb_hwrite <= command.write;
    ahb_haddr <= command.address;
    ahb_hsize <= command.size;
  endfunction

  function automatic void complete(ahb_command_t command, logic [1:0] resp, logic [31:0] data);
    if (command.id < 0)
      return;
    response[command.id] = resp;
    read_data[command.id] = data;
    done_at[command.id] = $realtime;
    finished[command.id] = 1'b1;
  endfunction

  initial begin
    address_phase = ahb_idle();
    data_phase = ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  function automatic void check_data_phase(logic ready);
    ahb_command_t command;
    logic transfer;
    logic [1:0] resp;
    command = data_phase;
    if (command.other) begin
      if ((!ahb_hreadyout && release_edges > HELD_EDGES) || ahb_hresp)
        fail("slave not idle during another slave's data phase");
      if (!ready) begin
        other_left--;
        other_ready <= other_left == 0;
      end else begin
        data_active = 1'b0;
        complete(command, RESP_OKAY, '0);
      end
      return;
    end
    transfer = command.select && command.trans[1];
    if (!ready) begin
      data_waits++;
      if (ahb_hresp)
        error_seen = 1'b1;
      if (!transfer)
        fail($sformatf("wait state after an %s transfer", command.select ? "IDLE or BUSY" : "unselected"));
      else if (data_held) begin
        if (data_waits > HELD_WAITS)
          fail($sformatf("%s of %03h taken after the release got more than %0d wait states",
                         command.write ? "write" : "read", command.address, HELD_WAITS));
      end else if (command.write && !ahb_hresp)
        fail($sformatf("write to %03h got a wait state", command.address));
      else if (data_waits > 1)
        fail($sformatf("%s of %03h got more than one wait state", command.write ? "write" : "read",
                       command.address));
      return;
    end
    if (error_seen) begin
      if (!ahb_hresp)
        fail($sformatf("ERROR response to %03h dropped hresp in its second cycle", command.address));
      resp = RESP_ERROR;
      errors++;
    end else begin
      if (ahb_hresp)
        fail($sformatf("ERROR response to %03h without its first cycle", command.address));
      if (transfer && !command.write && data_waits == 0)
        fail($sformatf("read of %03h completed with no wait state", command.address));
      resp = RESP_OKAY;
    end
    if (command.expect_resp != RESP_EITHER && resp != command.expect_resp)
      fail($sformatf("%s of %03h got %s", command.write ? "write" : "read", command.address,
                     resp == RESP_ERROR ? "ERROR instead of OKAY" : "OKAY instead of ERROR"));
    if (transfer && !command.write) begin
      read_held = 1'b1;
      held_data = ahb_hrdata;
    end
    if (transfer && !command.write && resp == RESP_OKAY && command.check_data
        && (ahb_hrdata & command.data_mask) != (command.expect_data & command.data_mask))
      fail($sformatf("read of %03h returned %08h, expected %08h under mask %08h", command.address, ahb_hrdata,
                     command.expect_data, command.data_mask));
    if (transfer)
      transfers++;
    complete(command, resp, ahb_hrdata);
    data_active = 1'b0;
  endfunction

  always @(posedge fabric_clk) begin
    logic ready;
    logic read_ends;
    if (!fabric_rst_n) begin
      release_edges = 0;
      read_held = 1'b0;
      if (data_active)
        complete(data_phase, RESP_ABANDONED, '0);
      data_active = 1'b0;
      other_active <= default_slave;
      other_ready <= 1'b1;
      if (address_phase.id >= 0)
        complete(address_phase, RESP_ABANDONED, '0);
      if (commands.size() > 0 && commands[0].in_reset)
        present(commands.pop_front());
      else
        present(ahb_idle());
    end else if (armed) begin
      if (release_edges <= HELD_EDGES)
        release_edges++;
      ready = ahb_hready;
      read_ends = data_active && ready && !data_phase.other && data_phase.select && data_phase.trans[1]
                  && !data_phase.write;
      if (read_held && !read_ends && ahb_hrdata != held_data)
        fail($sformatf("ahb_hrdata changed to %08h outside a read, the last read returned %08h", ahb_hrdata,
                       held_data));
      if (data_active)
        check_data_phase(ready);
      if (ready) begin
        if (address_phase.id >= 0)
          taken_at[address_phase.id] = $realtime;
        data_phase = address_phase;
        data_active = 1'b1;
        data_held = release_edges <= HELD_EDGES;
        data_waits = 0;
        error_seen = 1'b0;
        ahb_hwdata <= address_phase.write ? address_phase.wdata : $urandom;
        other_active <= address_phase.other;
        other_ready <= address_phase.other_waits == 0;
        other_left = address_phase.other_waits;
        if (commands.size() > 0 && !commands[0].in_reset && $urandom_range(99) >= idle_percent)
          present(commands.pop_front());
        else
          present(ahb_idle());
      end
    end
  end

  // a transfer queued during the reset is put on the bus in the very cycle of the release
  always @(posedge fabric_rst_n) begin
    if (address_phase.id >= 0 && address_phase.in_reset) begin
      complete(address_phase, RESP_ABANDONED, '0);
      present(ahb_idle());
    end
    if (armed && commands.size() > 0 && !commands[0].in_reset)
      present(commands.pop_front());
  end

  // program interface

  function automatic int issue(ahb_command_t command);
    command.id = next_id++;
    finished[command.id] = 1'b0;
    commands.push_back(command);
    return command.id;
  endfunction

  function automatic int issue_write(logic [11:0] address, logic [31:0] wdata, logic [1:0] expect_resp);
    return issue(ahb_transfer(1'b1, address, wdata, expect_resp));
  endfunction

  function automatic int issue_read(logic [11:0] address, logic [1:0] expect_resp, logic check,
                                    logic [31:0] expect_data, logic [31:0] mask);
    ahb_command_t command;
    command = ahb_transfer(1'b0, address, '0, expect_resp);
    command.check_data = check;
    command.expect_data = expect_data;
    command.data_mask = mask;
    return issue(command);
  endfunction

  // queued transfers never reach the bus
  function automatic void drop_queued();
    foreach (commands[i])
      complete(commands[i], RESP_ABANDONED, '0);
    commands.delete();
  endfunction

  task automatic wait_for(int id);
    while (!finished[id])
      @(posedge fabric_clk);
  endtask

  task automatic wait_all();
    while (commands.size() > 0 || (next_id > 0 && !finished[next_id - 1]))
      @(posedge fabric_clk);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] wdata, logic [1:0] expect_resp = RESP_OKAY);
    wait_for(issue_write(address, wdata, expect_resp));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = issue_read(address, RESP_OKAY, 1'b0, '0, '0);
    wait_for(id);
    data = read_data[id];
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expect_data, logic [31:0] mask = '1);
    wait_for(issue_read(address, RESP_OKAY, 1'b1, expect_data, mask));
  endtask

endmodule
