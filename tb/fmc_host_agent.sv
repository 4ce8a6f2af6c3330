`timescale 1ps/1ps

module fmc_host_agent
  import fmc_model_pkg::*;
  import fmc_tb_pkg::*;
(
  input  logic         clk_host,
  input  logic         rst_host_n,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [127:0] host_req_data,
  output logic         host_snp_valid,
  input  logic         host_snp_ready,
  output logic [127:0] host_snp_data,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [127:0] host_rsp_data,
  input  logic [7:0]   host_rsp_tag,
  input  logic [1:0]   host_rsp_kind,
  input  logic         host_rsp_error,
  input  logic         host_rsp_last
);

  // knobs set by the tests
  int request_gap_percent = 0;
  int snoop_gap_percent = 0;
  int ready_percent = 100;
  bit ready_hold_low = 0;
  int data_beat_delay = 0;

  // while the slice is held in scan mode its handshakes mean nothing
  bit frozen = 0;

  // address bits 5:0, and the chunk and mask of a load, are ignored by the slice
  bit fill_ignored = 1;

  host_request request_queue[$];
  host_request snoop_queue[$];
  int free_request_tags[$];
  int free_snoop_tags[$];
  bit request_tag_busy[256];
  bit snoop_tag_busy[256];
  bit held_lines[line_addr_t];

  // request channel
  host_request current_request;
  bit request_busy = 0;
  int request_beat = 0;
  bit request_show = 0;
  int data_wait = 0;
  request_record current_store;

  // snoop channel
  host_request current_snoop;
  bit snoop_busy = 0;
  bit snoop_show = 0;

  // response channel
  bit in_line = 0;
  int line_beats = 0;
  logic [7:0] line_tag = 0;
  logic [1:0] line_kind = 0;
  logic [511:0] line_data = 0;
  longint line_first_ps = 0;
  longint line_presented_ps = 0;
  longint head_presented_ps = -1;
  int reset_edges = 0;

  // counters and times that tests wait on
  int headers_accepted = 0;
  int store_headers = 0;
  longint last_store_header_ps = 0;
  int store_offers = 0;
  longint last_store_offer_ps = 0;
  int load_lines_started = 0;
  longint last_load_line_ps = 0;
  int responses_taken = 0;
  longint last_accept_ps = 0;
  int max_line_cycles = 0;
  bit record_lines = 0;
  longint line_start_times[$];

  initial begin
    for (int i = 0; i < 256; i++) begin
      free_request_tags.push_back(i);
      free_snoop_tags.push_back(i);
      request_tag_busy[i] = 0;
      snoop_tag_busy[i] = 0;
    end
    host_req_valid = 0;
    host_req_data = 0;
    host_snp_valid = 0;
    host_snp_data = 0;
    host_rsp_ready = 0;
  end

  // requests from the tests

  function automatic host_request load(logic [43:0] address);
    host_request item = new();
    item.kind = KIND_LOAD;
    item.opcode = 2'd0;
    item.address = address;
    if (fill_ignored)
      item.ignored = rng32()[23:0];
    request_queue.push_back(item);
    return item;
  endfunction

  function automatic host_request store(logic [43:0] address, logic [1:0] chunk, logic [15:0] mask, logic [127:0] data);
    host_request item = new();
    item.kind = KIND_STORE;
    item.opcode = 2'd1;
    item.address = address;
    if (fill_ignored)
      item.ignored = rng32()[23:0];
    item.chunk = chunk;
    item.mask = mask;
    item.data = data;
    request_queue.push_back(item);
    return item;
  endfunction

  function automatic host_request reserved(logic [1:0] opcode, logic [43:0] address);
    host_request item = new();
    item.kind = KIND_RESERVED;
    item.opcode = opcode;
    item.address = address;
    if (fill_ignored)
      item.ignored = rng32()[23:0];
    request_queue.push_back(item);
    return item;
  endfunction

  function automatic host_request snoop(logic [43:0] address);
    host_request item = new();
    item.kind = KIND_SNOOP;
    item.address = address;
    if (fill_ignored)
      item.ignored = rng32()[23:0];
    snoop_queue.push_back(item);
    return item;
  endfunction

  function automatic void hold_line(line_addr_t line);
    held_lines[line] = 1;
  endfunction

  function automatic void release_line(line_addr_t line);
    held_lines.delete(line);
  endfunction

  function automatic int outstanding();
    return 256 - free_request_tags.size() + 256 - free_snoop_tags.size();
  endfunction

  function automatic bit idle();
    return request_queue.size() == 0 && snoop_queue.size() == 0 && !request_busy && !snoop_busy && !in_line;
  endfunction

  // the link controller restarts with the port and drops what it had queued, while loads to a
  // snooped line still wait for the other agent's write
  function automatic void on_host_reset();
    foreach (request_queue[i])
      request_queue[i].cancelled = 1;
    foreach (snoop_queue[i])
      snoop_queue[i].cancelled = 1;
    if (request_busy)
      if (!current_request.accepted)
        current_request.cancelled = 1;
    if (snoop_busy)
      current_snoop.cancelled = 1;
    request_queue.delete();
    snoop_queue.delete();
    current_request = null;
    request_busy = 0;
    current_store = null;
    current_snoop = null;
    snoop_busy = 0;
    request_show = 0;
    snoop_show = 0;
    in_line = 0;
    head_presented_ps = -1;
    free_all_tags();
  endfunction

  function automatic void free_all_tags();
    for (int i = 0; i < 256; i++) begin
      if (request_tag_busy[i]) begin
        request_tag_busy[i] = 0;
        free_request_tags.push_back(i);
      end
      if (snoop_tag_busy[i]) begin
        snoop_tag_busy[i] = 0;
        free_snoop_tags.push_back(i);
      end
    end
  endfunction

  function automatic void free_request_tag(int tag);
    if (request_tag_busy[tag]) begin
      request_tag_busy[tag] = 0;
      free_request_tags.push_back(tag);
    end
  endfunction

  function automatic void free_snoop_tag(int tag);
    if (snoop_tag_busy[tag]) begin
      snoop_tag_busy[tag] = 0;
      free_snoop_tags.push_back(tag);
    end
  endfunction

  function automatic logic [127:0] header_beat(host_request item, logic [7:0] tag);
    logic [127:0] beat = 0;
    beat[7:0] = tag;
    beat[9:8] = item.opcode;
    if (item.kind == KIND_STORE) begin
      beat[11:10] = item.chunk;
      beat[31:16] = item.mask;
    end else begin
      beat[11:10] = item.ignored[7:6];
      beat[31:16] = item.ignored[23:8];
    end
    beat[75:32] = {item.address[43:6], item.ignored[5:0]};
    return beat;
  endfunction

  // request beats change at the falling edge and are taken at the rising edge

  logic [7:0] request_tag = 0;

  always @(posedge clk_host) begin
    if (rst_host_n && !frozen && host_req_valid && host_req_ready && request_busy) begin
      if (request_beat == 0) begin
        header_accepted();
      end else begin
        current_request = null;
        request_busy = 0;
        current_store = null;
      end
      request_show = 0;
    end
  end

  function automatic void header_accepted();
    host_request item = current_request;
    longint now = $time;
    if (verbose)
      $display("[%0t ps] host request tag %0d opcode %0d address %011h", now, request_tag, item.opcode, item.address);
    headers_accepted++;
    if (item.kind == KIND_STORE) begin
      store_headers++;
      last_store_header_ps = now;
    end
    last_accept_ps = now;
    case (item.kind)
      KIND_LOAD: item.record = scoreboard.load_accepted(request_tag, item.line(), now);
      KIND_STORE: item.record = scoreboard.store_accepted(request_tag, item.line(), item.chunk, item.mask, item.data, now);
      default: item.record = scoreboard.reserved_accepted(request_tag, item.line(), now);
    endcase
    item.accepted = 1;
    item.record.expect_error = item.record.expect_error | item.expect_error;
    item.record.expect_data = item.expect_data;
    if (item.record.state == VOID)
      free_request_tag(int'(request_tag));
    if (item.kind == KIND_STORE) begin
      request_beat = 1;
      data_wait = data_beat_delay;
      current_store = item.record;
    end else begin
      current_request = null;
      request_busy = 0;
    end
  endfunction

  always @(negedge clk_host) begin
    if (!rst_host_n) begin
      host_req_valid <= 0;
    end else begin
      if (!request_busy && request_queue.size() > 0)
        start_request();
      if (request_busy && !request_show && request_beat == 1 && data_wait > 0)
        data_wait--;
      else if (request_busy && !request_show && rng_range(0, 99) >= request_gap_percent) begin
        request_show = 1;
        if (request_beat == 0 && current_request.kind == KIND_STORE) begin
          store_offers++;
          last_store_offer_ps = $time;
        end
      end
      host_req_valid <= request_busy && request_show;
      if (request_busy)
        host_req_data <= request_beat == 0 ? header_beat(current_request, request_tag) : current_request.data;
    end
  end

  function automatic void start_request();
    host_request item = request_queue[0];
    if (item.kind == KIND_LOAD && held_lines.exists(item.line()))
      return;
    if (free_request_tags.size() == 0)
      return;
    void'(request_queue.pop_front());
    request_tag = 8'(free_request_tags.pop_front());
    request_tag_busy[request_tag] = 1;
    item.offered_ps = $time;
    current_request = item;
    request_busy = 1;
    request_beat = 0;
    request_show = 0;
  endfunction

  // snoop channel

  logic [7:0] snoop_tag = 0;

  always @(posedge clk_host) begin
    if (rst_host_n && !frozen && host_snp_valid && host_snp_ready && snoop_busy) begin
      automatic longint now = $time;
      if (verbose)
        $display("[%0t ps] host snoop tag %0d address %011h", now, snoop_tag, current_snoop.address);
      last_accept_ps = now;
      current_snoop.record = scoreboard.snoop_accepted(snoop_tag, current_snoop.line(), now);
      current_snoop.accepted = 1;
      if (current_snoop.record.state == VOID)
        free_snoop_tag(int'(snoop_tag));
      current_snoop = null;
      snoop_busy = 0;
      snoop_show = 0;
    end
  end

  always @(negedge clk_host) begin
    if (!rst_host_n) begin
      host_snp_valid <= 0;
    end else begin
      if (!snoop_busy && snoop_queue.size() > 0 && free_snoop_tags.size() > 0)
        start_snoop();
      if (snoop_busy && !snoop_show && rng_range(0, 99) >= snoop_gap_percent)
        snoop_show = 1;
      host_snp_valid <= snoop_busy && snoop_show;
      if (snoop_busy) begin
        automatic logic [127:0] beat = 0;
        beat[7:0] = snoop_tag;
        beat[75:32] = {current_snoop.address[43:6], current_snoop.ignored[5:0]};
        host_snp_data <= beat;
      end
    end
  end

  // a load already offered to the snooped line goes first, because valid is never withdrawn. A
  // load taken after the snoop must find the other agent's write at the server.
  function automatic bit load_in_offer(line_addr_t line);
    if (!request_busy)
      return 0;
    if (current_request.kind != KIND_LOAD || current_request.accepted)
      return 0;
    return current_request.line() == line;
  endfunction

  function automatic void start_snoop();
    if (load_in_offer(snoop_queue[0].line()))
      return;
    current_snoop = snoop_queue.pop_front();
    snoop_busy = 1;
    snoop_tag = 8'(free_snoop_tags.pop_front());
    snoop_tag_busy[snoop_tag] = 1;
    current_snoop.offered_ps = $time;
    snoop_show = 0;
  endfunction

  // response channel

  always @(negedge clk_host) begin
    if (!rst_host_n)
      host_rsp_ready <= 0;
    else if (ready_hold_low)
      host_rsp_ready <= 0;
    else
      host_rsp_ready <= ready_percent >= 100 || rng_range(0, 99) < ready_percent;
  end

  always @(posedge clk_host) begin
    if (!rst_host_n) begin
      // the port is in reset from the second edge on
      if (reset_edges > 0 && (host_req_ready || host_snp_ready || host_rsp_valid))
        scoreboard.fail($sformatf("host port offers a transfer in reset (req_ready %0d snp_ready %0d rsp_valid %0d)",
                                  host_req_ready, host_snp_ready, host_rsp_valid));
      reset_edges++;
      in_line = 0;
      head_presented_ps = -1;
    end else begin
      reset_edges = 0;
      if (!frozen)
        monitor_response();
    end
  end

  function automatic void monitor_response();
    longint now = $time;
    if (host_rsp_valid && !in_line && head_presented_ps < 0)
      head_presented_ps = now;
    if (in_line && host_rsp_ready && !host_rsp_valid)
      scoreboard.fail($sformatf("response line tag %0d has a gap after beat %0d with host_rsp_ready high", line_tag, line_beats));
    if (!(host_rsp_valid && host_rsp_ready))
      return;
    if (verbose)
      $display("[%0t ps] host response tag %0d kind %0d error %0d last %0d data %032h", now, host_rsp_tag, host_rsp_kind,
               host_rsp_error, host_rsp_last, host_rsp_data);

    if (!in_line) begin
      in_line = 1;
      line_beats = 0;
      line_tag = host_rsp_tag;
      line_kind = host_rsp_kind;
      line_data = 0;
      line_first_ps = now;
      line_presented_ps = head_presented_ps;
      head_presented_ps = -1;
      if (host_rsp_kind == 2'd0 && !host_rsp_error) begin
        load_lines_started++;
        last_load_line_ps = now;
      end
      if (host_rsp_kind == 2'd3)
        scoreboard.fail($sformatf("response with kind 3, tag %0d", host_rsp_tag));
      if (host_rsp_kind != 2'd0 || host_rsp_error) begin
        if (!host_rsp_last)
          scoreboard.fail($sformatf("one-beat response tag %0d kind %0d error %0d without last", host_rsp_tag, host_rsp_kind, host_rsp_error));
        if (host_rsp_data != 0)
          scoreboard.fail($sformatf("one-beat response tag %0d kind %0d error %0d carries nonzero data", host_rsp_tag,
                                    host_rsp_kind, host_rsp_error));
        if (host_rsp_kind == 2'd2 && host_rsp_error)
          scoreboard.fail($sformatf("snoop response tag %0d with error", host_rsp_tag));
        finish_response(host_rsp_kind, host_rsp_error, 0, now);
        return;
      end
    end else if (host_rsp_tag != line_tag || host_rsp_kind != line_kind || host_rsp_error) begin
      scoreboard.fail($sformatf("beat %0d of the line for tag %0d came with tag %0d kind %0d error %0d",
                                line_beats, line_tag, host_rsp_tag, host_rsp_kind, host_rsp_error));
    end

    line_data[128 * line_beats +: 128] = host_rsp_data;
    line_beats++;
    if (host_rsp_last != (line_beats == 4))
      scoreboard.fail($sformatf("line for tag %0d has last %0d on beat %0d", line_tag, host_rsp_last, line_beats - 1));
    if (host_rsp_last || line_beats == 4) begin
      int cycles = int'((now - line_first_ps) / HOST_PS) + 1;
      if (cycles > max_line_cycles)
        max_line_cycles = cycles;
      if (record_lines)
        line_start_times.push_back(line_first_ps);
      finish_response(2'd0, 0, line_data, now);
    end
  endfunction

  function automatic void finish_response(logic [1:0] kind, bit error, logic [511:0] data, longint now);
    request_record record;
    in_line = 0;
    responses_taken++;
    record = scoreboard.response(int'(kind), line_tag, error, data, line_presented_ps, now);
    if (scoreboard.response_matched) begin
      if (record.kind == KIND_SNOOP)
        free_snoop_tag(int'(record.tag));
      else
        free_request_tag(int'(record.tag));
    end
  endfunction

endmodule
