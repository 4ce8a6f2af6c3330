`timescale 1ps/1ps

package fmc_tb_pkg;
  import fmc_model_pkg::*;

  typedef logic [127:0] beat_t;

  localparam logic [7:0] FRAME_READ = 8'd1;
  localparam logic [7:0] FRAME_WRITE = 8'd2;
  localparam logic [7:0] FRAME_READ_DATA = 8'd3;
  localparam logic [7:0] FRAME_WRITE_DONE = 8'd4;
  localparam logic [7:0] FRAME_CONFIG = 8'd5;
  localparam logic [7:0] FRAME_REPLY = 8'd6;

  localparam logic [47:0] BROADCAST = 48'hffff_ffff_ffff;

  // how the server treats one request frame
  typedef enum int {
    FATE_ANSWER,
    FATE_DROP,
    FATE_ERROR,
    FATE_LATE,
    FATE_DUPLICATE,
    FATE_WRONG_SESSION,
    FATE_WRONG_GENERATION,
    FATE_WRONG_ADDRESS,
    FATE_WRONG_ENTRY,
    FATE_BAD_TYPE,
    FATE_SHORT,
    FATE_LONG,
    FATE_HOLD,
    FATE_NETWORK,
    FATE_SILENT
  } fate_t;

  class frame;
    logic [7:0] bytes[$];
    logic [15:0] keep[$];
    longint send_ps;
    string label;
    request_record store;
    bit has_store;
    bit answer;
    bit good_answer;
    line_addr_t line;
    int entry;
    bit stale;
    bit maybe_stale;
    bit bad;
    longint first_beat_ps;
    longint request_ps;
    longint period_ps;
    bit delivered;

    function new(int count);
      for (int i = 0; i < 16 * count; i++)
        bytes.push_back(8'h00);
      for (int b = 0; b < count; b++)
        keep.push_back(16'hffff);
      send_ps = 0;
      label = "";
      has_store = 0;
      answer = 0;
      good_answer = 0;
      line = 0;
      entry = -1;
      stale = 0;
      maybe_stale = 0;
      bad = 0;
      first_beat_ps = -1;
      request_ps = 0;
      period_ps = 0;
      delivered = 0;
    endfunction

    function int entry_index();
      return int'(bytes[18]);
    endfunction

    function int generation();
      return int'(bytes[19][3:0]);
    endfunction

    // a second copy of an answer, which the slice must count as stale
    function frame duplicate();
      frame copy = new(beats());
      copy.bytes = bytes;
      copy.keep = keep;
      copy.answer = 1;
      copy.stale = 1;
      copy.request_ps = request_ps;
      copy.period_ps = period_ps;
      copy.line = line;
      copy.send_ps = send_ps;
      return copy;
    endfunction

    function int beats();
      return keep.size();
    endfunction

    function void resize(int count);
      while (keep.size() < count) begin
        keep.push_back(16'hffff);
        for (int i = 0; i < 16; i++)
          bytes.push_back(8'h00);
      end
      while (keep.size() > count) begin
        void'(keep.pop_back());
        for (int i = 0; i < 16; i++)
          void'(bytes.pop_back());
      end
    endfunction

    function beat_t beat(int index);
      beat_t value;
      for (int i = 0; i < 16; i++)
        value[8 * i +: 8] = bytes[16 * index + i];
      return value;
    endfunction

    function void set_beat(int index, beat_t value);
      for (int i = 0; i < 16; i++)
        bytes[16 * index + i] = value[8 * i +: 8];
    endfunction

    function void put(int position, int width, logic [63:0] value);
      for (int i = 0; i < width; i++)
        bytes[position + i] = value[8 * (width - 1 - i) +: 8];
    endfunction

    function logic [63:0] get(int position, int width);
      logic [63:0] value = 0;
      for (int i = 0; i < width; i++)
        value = {value[55:0], bytes[position + i]};
      return value;
    endfunction

    function void header(logic [47:0] destination, logic [47:0] source, logic [15:0] ethertype, logic [7:0] kind);
      put(0, 6, destination);
      put(6, 6, source);
      put(12, 2, ethertype);
      put(14, 1, kind);
    endfunction

    function logic [7:0] kind();
      return bytes[14];
    endfunction

    function line_addr_t line_address();
      logic [47:0] address = get(20, 6);
      return address[43:6];
    endfunction
  endclass

  class config_reply;
    logic [15:0] session;
    logic [7:0] status;
    logic [7:0] flags;
    int stale;
    int bad;
    int entries;
    longint seen_ps;

    function new();
      session = 0;
      status = 0;
      flags = 0;
      stale = 0;
      bad = 0;
      entries = 0;
      seen_ps = 0;
    endfunction
  endclass

  class host_request;
    request_kind_t kind;
    logic [1:0] opcode;
    logic [43:0] address;
    logic [1:0] chunk;
    logic [15:0] mask;
    logic [127:0] data;
    bit expect_error;
    bit expect_data;
    logic [23:0] ignored;
    request_record record;
    longint offered_ps;
    bit accepted;
    bit cancelled;

    function new();
      kind = KIND_LOAD;
      opcode = 0;
      address = 0;
      chunk = 0;
      mask = 0;
      data = 0;
      expect_error = 0;
      expect_data = 0;
      ignored = 0;
      offered_ps = 0;
      accepted = 0;
      cancelled = 0;
    endfunction

    function line_addr_t line();
      return address[43:6];
    endfunction
  endclass

  function automatic logic [43:0] line_to_address(line_addr_t line);
    return {line, 6'b0};
  endfunction

  // bit 6 picks the slice, bits 13:7 the set, bits 43:14 the tag
  function automatic line_addr_t make_line(int set, longint tag, bit slice = 0);
    line_addr_t line;
    line[0] = slice;
    line[7:1] = 7'(set);
    line[37:8] = 30'(tag);
    return line;
  endfunction

  // +verbose prints every transfer at the ports
  bit verbose = 0;

  // one generator for the whole bench, so that a seed repeats a run exactly
  logic [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void rng_seed(int seed);
    rng_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic logic [31:0] rng32();
    logic [63:0] x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int rng_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rng32() % 32'(high - low + 1));
  endfunction

  function automatic bit rng_percent(int percent);
    return rng_range(0, 99) < percent;
  endfunction

  function automatic logic [511:0] random_line_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = rng32();
    return value;
  endfunction

  function automatic logic [127:0] random_beat();
    return {rng32(), rng32(), rng32(), rng32()};
  endfunction

endpackage
