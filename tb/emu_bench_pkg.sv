`timescale 1ns/1fs

package emu_bench_pkg;

  localparam int CHANNELS = 16;
  localparam int INPUTS = 24;
  localparam int ATOMS = 256;
  localparam int WEIGHT_WORDS = 48;
  localparam longint SUM_MAX = 64'sd8388607;
  localparam longint SUM_MIN = -64'sd8388608;

  localparam logic [1:0] RECORD_EMPTY = 2'd0;
  localparam logic [1:0] RECORD_EDGE = 2'd1;
  localparam logic [1:0] RECORD_SWAP = 2'd2;
  localparam logic [1:0] RECORD_FLUSH = 2'd3;

  localparam logic [1:0] FILL_FEATURE = 2'd0;
  localparam logic [1:0] FILL_WEIGHT = 2'd1;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_APPLY = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_EDGE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h018;
  localparam logic [11:0] ADDR_SCALE = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h454D5508;

  localparam int STATUS_APPLY_PENDING = 0;
  localparam int STATUS_SATURATED = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_APPLY_DROPPED = 3;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_ERROR = 2'd1;
  localparam logic [1:0] RESP_EITHER = 2'd2;
  localparam logic [1:0] RESP_ABANDONED = 2'd3;

  typedef struct packed {
    logic bypass;
    logic [4:0] shift;
    logic [15:0][7:0] scale;
  } config_t;

  localparam config_t CONFIG_RESET = '{bypass: 1'b0, shift: 5'd0, scale: {16{8'd1}}};

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] addr;
    logic last;
    logic [127:0] data;
  } fill_beat_t;

  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [1:0] expect_resp;
    logic check_data;
    logic [31:0] expect_data;
    logic [31:0] data_mask;
    logic other;
    int other_waits;
    logic in_reset;
    int id;
  } ahb_command_t;

  // SILU[q] for q = -128..127 at index q + 128
  function automatic logic [255:0][7:0] silu_table();
    for (int q = -128; q < 128; q++) begin
      real v;
      real s;
      v = q / 16.0;
      s = v / (1.0 + $exp(-v));
      silu_table[q + 128] = 8'(int'(16.0 * s));
    end
  endfunction

  localparam logic [255:0][7:0] SILU = silu_table();

  logic failed = 1'b0;

  // $finish takes effect at the end of the time step, so only the first failure is printed
  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL: %s (time %0.3f ns)", message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic logic [127:0] edge_record(logic [15:0] dst, logic [15:0] src, logic [63:0] rbf);
    /*verilator no_inline_task*/
    logic [127:0] record;
    record = {$urandom, $urandom, $urandom, $urandom};
    record[15:0] = dst;
    record[31:16] = src;
    record[95:32] = rbf;
    record[97:96] = RECORD_EDGE;
    return record;
  endfunction

  // fields other than the kind are filled with noise, since only edge records read them
  function automatic logic [127:0] control_record(logic [1:0] kind);
    /*verilator no_inline_task*/
    logic [127:0] record;
    record = {$urandom, $urandom, $urandom, $urandom};
    record[97:96] = kind;
    return record;
  endfunction

  function automatic logic [7:0] requantize(longint acc, logic [7:0] scale, logic [4:0] shift, logic bypass);
    /*verilator no_inline_task*/
    longint product;
    longint rounded;
    longint clipped;
    product = acc * longint'(scale);
    if (shift == 0)
      rounded = product;
    else
      rounded = (product + (64'sd1 <<< (shift - 1))) >>> shift;
    clipped = rounded > 127 ? 127 : rounded < -128 ? -128 : rounded;
    if (bypass)
      return clipped[7:0];
    return SILU[clipped + 128];
  endfunction

  function automatic logic [15:0][7:0] messages(logic [127:0] features, logic [63:0] rbf,
                                                logic [47:0][63:0] weights, config_t settings);
    /*verilator no_inline_task*/
    logic signed [7:0] x [INPUTS];
    logic [15:0][7:0] result;
    for (int i = 0; i < 16; i++)
      x[i] = features[8*i +: 8];
    for (int i = 0; i < 8; i++)
      x[16 + i] = rbf[8*i +: 8];
    for (int o = 0; o < CHANNELS; o++) begin
      longint acc;
      acc = 0;
      for (int i = 0; i < INPUTS; i++) begin
        logic signed [7:0] w;
        w = weights[24 * (o / 8) + i][8 * (o % 8) +: 8];
        acc += longint'(w) * longint'(x[i]);
      end
      result[o] = requantize(acc, settings.scale[o], settings.shift, settings.bypass);
    end
    return result;
  endfunction

  function automatic string result_text(logic [399:0] data);
    /*verilator no_inline_task*/
    string text;
    text = $sformatf("dst %04h sums", data[15:0]);
    for (int k = 0; k < CHANNELS; k++)
      text = {text, $sformatf(" %0d", $signed(data[16 + 24*k +: 24]))};
    return text;
  endfunction

  function automatic logic [63:0] random_word();
    /*verilator no_inline_task*/
    return {$urandom, $urandom};
  endfunction

  function automatic config_t random_config();
    /*verilator no_inline_task*/
    config_t settings;
    settings.bypass = $urandom_range(3) == 0;
    settings.shift = 5'($urandom_range(15, 17));
    for (int k = 0; k < CHANNELS; k++)
      settings.scale[k] = 8'($urandom_range(16, 255));
    return settings;
  endfunction

  typedef struct packed {
    logic [399:0] data;
    logic [15:0] loose;
    logic unknown;
    logic saturated;
    int first;
    int last;
  } expect_t;

  function automatic void emit(ref expect_t list[$], input logic [15:0] dst, input longint sum[CHANNELS],
                               input int state[CHANNELS], input logic unknown, input int first,
                               input int last, input int region_low, input int region_high);
    /*verilator no_inline_task*/
    expect_t entry;
    if (last < region_low - 1 || first > region_high)
      return;
    entry.data = '0;
    entry.data[15:0] = dst;
    entry.loose = '0;
    entry.unknown = unknown;
    entry.saturated = 1'b0;
    entry.first = first;
    entry.last = last;
    for (int k = 0; k < CHANNELS; k++) begin
      longint value;
      value = sum[k];
      if (state[k] == 1 || state[k] == 2) begin
        value = sum[k] > 0 ? SUM_MAX : SUM_MIN;
        entry.saturated = 1'b1;
      end
      if (state[k] == 3)
        entry.loose[k] = 1'b1;
      entry.data[16 + 24*k +: 24] = value[23:0];
    end
    list.push_back(entry);
  endfunction

  function automatic logic fits(expect_t entry, logic [399:0] data);
    /*verilator no_inline_task*/
    if (entry.data[15:0] != data[15:0])
      return 1'b0;
    if (entry.unknown)
      return 1'b1;
    for (int k = 0; k < CHANNELS; k++)
      if (!entry.loose[k] && entry.data[16 + 24*k +: 24] != data[16 + 24*k +: 24])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic ahb_command_t ahb_idle();
    /*verilator no_inline_task*/
    ahb_command_t command;
    command = '0;
    command.select = 1'($urandom);
    command.trans = HTRANS_IDLE;
    command.write = 1'($urandom);
    command.address = 12'($urandom);
    command.size = 3'($urandom);
    command.expect_resp = RESP_OKAY;
    command.id = -1;
    return command;
  endfunction

  function automatic ahb_command_t ahb_transfer(logic write, logic [11:0] address, logic [31:0] wdata,
                                                logic [1:0] expect_resp);
    /*verilator no_inline_task*/
    ahb_command_t command;
    command = '0;
    command.select = 1'b1;
    command.trans = HTRANS_NONSEQ;
    command.write = write;
    command.address = address;
    command.size = 3'd2;
    command.wdata = wdata;
    command.expect_resp = expect_resp;
    command.data_mask = '1;
    return command;
  endfunction

endpackage
