`timescale 1ps/1ps

module marostica_fmc_tb;
  import fmc_model_pkg::*;
  import fmc_tb_pkg::*;

  logic clk_core = 0;
  logic clk_host = 0;
  logic clk_mac = 0;
  logic scan_clk = 0;
  logic rst_core_n = 1;
  logic rst_host_n = 1;
  logic rst_mac_n = 1;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  logic         host_req_valid;
  logic         host_req_ready;
  logic [127:0] host_req_data;
  logic         host_snp_valid;
  logic         host_snp_ready;
  logic [127:0] host_snp_data;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [127:0] host_rsp_data;
  logic [7:0]   host_rsp_tag;
  logic [1:0]   host_rsp_kind;
  logic         host_rsp_error;
  logic         host_rsp_last;
  logic         mac_tx_tvalid;
  logic         mac_tx_tready;
  logic [127:0] mac_tx_tdata;
  logic         mac_tx_tlast;
  logic         mac_rx_tvalid;
  logic         mac_rx_tready;
  logic [127:0] mac_rx_tdata;
  logic [15:0]  mac_rx_tkeep;
  logic         mac_rx_tlast;

  marostica_fmc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_snp_valid (host_snp_valid),
    .host_snp_ready (host_snp_ready),
    .host_snp_data  (host_snp_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_kind  (host_rsp_kind),
    .host_rsp_error (host_rsp_error),
    .host_rsp_last  (host_rsp_last),
    .clk_mac        (clk_mac),
    .rst_mac_n      (rst_mac_n),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tready  (mac_tx_tready),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_rx_tvalid  (mac_rx_tvalid),
    .mac_rx_tready  (mac_rx_tready),
    .mac_rx_tdata   (mac_rx_tdata),
    .mac_rx_tkeep   (mac_rx_tkeep),
    .mac_rx_tlast   (mac_rx_tlast),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  fmc_host_agent u_host (
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_snp_valid (host_snp_valid),
    .host_snp_ready (host_snp_ready),
    .host_snp_data  (host_snp_data),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_kind  (host_rsp_kind),
    .host_rsp_error (host_rsp_error),
    .host_rsp_last  (host_rsp_last)
  );

  fmc_server u_server (
    .clk_mac       (clk_mac),
    .rst_mac_n     (rst_mac_n),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_tready (mac_tx_tready),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_tready (mac_rx_tready),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast)
  );

  // functional clocks at 1111 ps, 1000 ps and 1241 ps, started at unrelated phases
  initial begin
    #0.317ns;
    forever begin
      #555 clk_core = 1;
      #556 clk_core = 0;
    end
  end

  initial begin
    #0.129ns;
    forever begin
      #500 clk_host = 1;
      #500 clk_host = 0;
    end
  end

  initial begin
    #0.771ns;
    forever begin
      #620 clk_mac = 1;
      #621 clk_mac = 0;
    end
  end

  string test_name = "hits";
  int seed = 1;
  longint limit_ps = 300_000_000;

  // what the slice should hold after the replies seen so far
  bit restart_due = 1;
  bit slice_active = 0;
  bit session_set = 0;
  int tick_cycles = 1024;
  int timeout_ticks = 255;
  logic [15:0] used_sessions[$];
  longint next_fresh = 1;

  // background traffic
  bit traffic_on = 0;
  int traffic_depth = 6;
  int traffic_load = 55;
  int traffic_store = 25;
  int traffic_snoop = 10;
  int traffic_fresh = 20;
  line_addr_t traffic_pool[$];

  longint release_host_ps = 0;
  longint release_core_ps = 0;
  longint release_mac_ps = 0;

  // helpers

  // an odd multiplier maps the running count one to one onto all 30 tag bits
  function automatic line_addr_t fresh_line(int set = -1);
    line_addr_t line;
    logic [29:0] tag = 30'(next_fresh * 64'h2545_f491);
    if (set < 0)
      set = rng_range(0, 127);
    line = make_line(set, longint'(tag), rng_range(0, 1));
    next_fresh++;
    return line;
  endfunction

  function automatic logic [15:0] new_session();
    logic [15:0] value;
    bit used;
    do begin
      value = rng32()[15:0];
      used = value == 0;
      foreach (used_sessions[i])
        if (used_sessions[i] == value)
          used = 1;
    end while (used);
    used_sessions.push_back(value);
    return value;
  endfunction

  function automatic void fail(string message);
    scoreboard.fail(message);
  endfunction

  task automatic host_cycles(int count);
    repeat (count) @(posedge clk_host);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ps(longint delay);
    if (delay > 0)
      #(delay);
  endtask

  // waits, each with its own limit

  task automatic wait_answered(host_request item, longint limit = 100_000_000);
    longint start = $time;
    forever begin
      if (item.cancelled)
        break;
      if (item.accepted)
        if (item.record.state != PENDING)
          break;
      host_cycles(4);
      if ($time - start > limit) begin
        fail($sformatf("request for line %011h not answered within %0d ns", item.address, limit / 1000));
        return;
      end
    end
  endtask

  task automatic wait_quiet(longint limit = 30_000_000, bit include_server = 1);
    longint start = $time;
    forever begin
      if (u_host.idle() && scoreboard.pending_count() == 0 && (!include_server || u_server.idle()))
        break;
      host_cycles(8);
      if ($time - start > limit) begin
        fail($sformatf("traffic not finished within %0d ns: %0d requests and snoops open, %0d queued, %0d frames due",
                       limit / 1000, scoreboard.pending_count(), u_host.request_queue.size(), u_server.schedule.size()));
        return;
      end
    end
    core_cycles(40);
  endtask

  // configuration

  task automatic configure(logic [15:0] session, bit enable, int tick, int timeout, bit check_counts = 1,
                           bit broadcast = 0, logic [47:0] slice_mac = 0, logic [47:0] server_mac = 0,
                           logic [15:0] ethertype = 0);
    frame item;
    config_reply reply;
    int count = u_server.replies.size();
    longint start = $time;
    bit accepted = session != 0;
    bit active_after;
    int retries = 0;
    if (slice_mac == 0)
      slice_mac = u_server.slice_mac;
    if (server_mac == 0)
      server_mac = u_server.server_mac;
    if (ethertype == 0)
      ethertype = u_server.ethertype;
    item = u_server.config_frame(session, enable, tick, timeout, slice_mac, server_mac, ethertype);
    if (broadcast)
      item.put(0, 6, BROADCAST);
    active_after = accepted ? enable : slice_active;
    if (!active_after)
      scoreboard.set_inactive($time);
    u_server.send(item);
    while (u_server.replies.size() == count) begin
      @(posedge clk_mac);
      if ($time - start > 5_000_000) begin
        // only a frame begun before rst_core_n fell may be discarded
        if (!item.delivered)
          fail("configuration frame not taken within 5 us");
        else if (scoreboard.core_reset_ps < 0 || item.first_beat_ps > scoreboard.core_reset_ps)
          fail($sformatf("configuration frame taken at %0t ps (last core reset at %0t ps) got no reply within 5 us",
                         item.first_beat_ps, scoreboard.core_reset_ps));
        if (retries == 2)
          return;
        retries++;
        start = $time;
        item = item.duplicate();
        item.answer = 0;
        item.stale = 0;
        u_server.send(item);
      end
    end
    reply = u_server.replies[count];
    if (reply.status != (accepted ? 8'd0 : 8'd1))
      fail($sformatf("configuration reply status %0d for session %04h", reply.status, session));
    if (accepted && reply.session != session)
      fail($sformatf("configuration reply carries session %04h, expected %04h", reply.session, session));
    if (reply.flags[0] != restart_due)
      fail($sformatf("configuration reply restarted flag %0d, expected %0d", reply.flags[0], restart_due));
    if (reply.flags[1] != active_after)
      fail($sformatf("configuration reply active flag %0d, expected %0d", reply.flags[1], active_after));
    if (reply.entries < 32 || reply.entries > 48)
      fail($sformatf("configuration reply gives %0d miss entries", reply.entries));
    if (check_counts) begin
      if (reply.stale < u_server.stale_low || reply.stale > u_server.stale_high)
        fail($sformatf("configuration reply stale count %0d, expected %0d to %0d", reply.stale, u_server.stale_low, u_server.stale_high));
      if (reply.bad < u_server.bad_low || reply.bad > u_server.bad_high)
        fail($sformatf("configuration reply bad frame count %0d, expected %0d to %0d", reply.bad, u_server.bad_low, u_server.bad_high));
    end
    u_server.stale_low = reply.stale;
    u_server.stale_high = reply.stale + u_server.stale_since_config;
    u_server.bad_low = reply.bad;
    u_server.bad_high = reply.bad + u_server.bad_since_config;
    u_server.miss_entries = reply.entries;
    restart_due = 0;
    if (accepted) begin
      u_server.adopt(session, slice_mac, server_mac, ethertype);
      session_set = 1;
      slice_active = enable;
      tick_cycles = tick;
      timeout_ticks = timeout;
      scoreboard.set_timeout(tick, timeout);
    end
    if (slice_active)
      scoreboard.set_active($time);
  endtask

  task automatic reconfigure(bit check_counts = 1);
    configure(u_server.session, 1, tick_cycles, timeout_ticks, check_counts);
  endtask

  // resets

  task automatic release_after(int which, int edges);
    case (which)
      0: begin
        repeat (edges) @(posedge clk_host);
        #(rng_range(50, 400));
        rst_host_n = 1;
        release_host_ps = $time;
        if (verbose)
          $display("[%0t ps] host reset released", $time);
      end
      1: begin
        repeat (edges) @(posedge clk_core);
        #(rng_range(50, 400));
        rst_core_n = 1;
        release_core_ps = $time;
        scoreboard.core_released($time);
        if (verbose)
          $display("[%0t ps] core reset released", $time);
      end
      default: begin
        repeat (edges) @(posedge clk_mac);
        #(rng_range(50, 400));
        rst_mac_n = 1;
        release_mac_ps = $time;
        scoreboard.mac_released($time);
        if (verbose)
          $display("[%0t ps] mac reset released", $time);
      end
    endcase
  endtask

  function automatic void assert_resets(bit host, bit core, bit mac);
    longint now = $time;
    if (verbose)
      $display("[%0t ps] reset asserted: host %0d core %0d mac %0d", now, host, core, mac);
    if (host) begin
      rst_host_n = 0;
      scoreboard.host_reset(now);
      u_host.on_host_reset();
    end
    if (core) begin
      rst_core_n = 0;
      scoreboard.core_reset(now);
      u_server.on_core_reset();
      u_host.free_all_tags();
      restart_due = 1;
      slice_active = 0;
      session_set = 0;
    end
    if (mac) begin
      rst_mac_n = 0;
      scoreboard.mac_reset(now);
      u_server.on_mac_reset();
    end
  endfunction

  // each reset input falls now and rises after at least two edges of its own clock
  // the reset inputs never fall on a clock edge, so that every edge sees them settled
  task automatic pulse_resets(bit host, bit core, bit mac, int host_edges = 2, int core_edges = 2, int mac_edges = 2);
    #(rng_range(101, 399));
    while (on_edge($time))
      #7;
    assert_resets(host, core, mac);
    fork
      if (host) release_after(0, host_edges);
      if (core) release_after(1, core_edges);
      if (mac) release_after(2, mac_edges);
    join
    u_server.extend_fuzzy($time + 1_000_000);
  endtask

  // the reset inputs fall just after time 0, so that the synchronizers see the edge and assert
  // from whatever state the flops start in
  task automatic power_on();
    #1;
    rst_core_n = 0;
    rst_host_n = 0;
    rst_mac_n = 0;
    core_cycles(8);
    fork
      release_after(0, 2);
      release_after(1, 2);
      release_after(2, 2);
    join
    restart_due = 1;
    u_server.clear_counts();
    core_cycles(200);
  endtask

  task automatic start_slice(int tick = 1024, int timeout = 255);
    power_on();
    configure(new_session(), 1, tick, timeout);
  endtask

  // the other agent's write follows its snoop, and loads to the line wait until it is visible
  task automatic snoop_and_write(line_addr_t line, longint write_delay_ps);
    host_request item;
    u_host.hold_line(line);
    item = u_host.snoop(line_to_address(line));
    fork
      begin
        longint start = $time;
        while (!item.accepted && !item.cancelled && $time - start < 50_000_000)
          host_cycles(1);
        wait_ps(write_delay_ps);
        if (item.accepted)
          scoreboard.other_write(item.record, random_line_data(), $time);
        else
          void'(scoreboard.add_version(line, random_line_data(), $time));
        u_host.release_line(line);
      end
    join_none
  endtask

  function automatic void random_store(line_addr_t line);
    logic [15:0] mask = rng32()[15:0];
    if (rng_percent(20))
      mask = 16'hffff;
    void'(u_host.store(line_to_address(line), 2'(rng_range(0, 3)), mask, random_beat()));
  endfunction

  task automatic random_request();
    int pick = rng_range(0, 99);
    line_addr_t line;
    if (traffic_pool.size() == 0 || rng_percent(traffic_fresh))
      line = fresh_line();
    else
      line = traffic_pool[rng_range(0, traffic_pool.size() - 1)];
    if (pick < traffic_load) begin
      void'(u_host.load(line_to_address(line)));
    end else if (pick < traffic_load + traffic_store) begin
      random_store(line);
    end else if (pick < traffic_load + traffic_store + traffic_snoop) begin
      if (!u_host.held_lines.exists(line) && u_host.snoop_queue.size() < 4)
        snoop_and_write(line, rng_range(0, 300) * 1000);
    end else begin
      void'(u_host.load(line_to_address(line)));
    end
  endtask

  initial begin
    forever begin
      host_cycles(1);
      if (traffic_on && rst_host_n)
        while (u_host.request_queue.size() < traffic_depth)
          random_request();
    end
  end

  // watchdog on the run time and on progress while requests are open
  initial begin
    static longint quiet_since = 0;
    static int last_responses = 0;
    forever begin
      #1_000_000;
      if ($time > limit_ps) begin
        fail($sformatf("watchdog: run %s passed its limit of %0d us", test_name, limit_ps / 1_000_000));
        end_run();
      end
      if (scoreboard != null) begin
        if (u_host.responses_taken != last_responses || scoreboard.pending_count() == 0) begin
          last_responses = u_host.responses_taken;
          quiet_since = $time;
        end else if ($time - quiet_since > 40_000_000) begin
          fail($sformatf("watchdog: no response for 40 us with %0d requests and snoops open", scoreboard.pending_count()));
          scoreboard.report_open();
          end_run();
        end
      end
    end
  end

  function automatic void end_run();
    $display("[%0t ps] %s: %0d loads, %0d stores and %0d snoops checked, %0d read and %0d write frames, %0d failures",
             $time, test_name, scoreboard.loads_checked, scoreboard.stores_checked, scoreboard.snoops_checked,
             u_server.read_frames, u_server.write_frames, scoreboard.errors);
    if (scoreboard.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic finish_run();
    traffic_on = 0;
    u_host.ready_hold_low = 0;
    u_host.ready_percent = 100;
    u_server.tx_ready_hold_low = 0;
    u_server.tx_ready_percent = 100;
    u_server.release_held();
    wait_quiet(150_000_000);
    if (session_set)
      configure(u_server.session, slice_active, tick_cycles, timeout_ticks);
    scoreboard.finish();
    end_run();
  endtask

  `include "fmc_tests.svh"
  `include "fmc_cases.svh"

  bit started = 0;

  function automatic void start_run();
    if (started)
      return;
    started = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng_seed(seed);
    scoreboard = new();
    scoreboard.trace = verbose;
    $display("run %s, seed %0d", test_name, seed);
  endfunction

  // one process for each run keeps every process small for the simulator
  initial begin
    start_run();
    case (test_name)
      "hits", "misses", "stores", "snoops", "timeouts", "config", "full", "reset_host", "reset_mac",
      "reset_core", "reset_all", "workload": ;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        end_run();
      end
    endcase
  end

  initial begin
    start_run();
    if (test_name == "hits") begin
      test_hits();
      finish_run();
    end
  end

  initial begin
    start_run();
    if (test_name == "misses") begin
      test_misses();
      finish_run();
    end
  end

  initial begin
    start_run();
    if (test_name == "stores") begin
      test_stores();
      finish_run();
    end
  end

  initial begin
    start_run();
    if (test_name == "snoops") begin
      test_snoops();
      finish_run();
    end
  end

  initial begin
    start_run();
    if (test_name == "timeouts") begin
      test_timeouts();
      finish_run();
    end
  end

  initial begin
    start_run();
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    start_run();
    if (test_name == "full") begin
      test_full();
      finish_run();
    end
  end

  initial begin
    start_run();
    if (test_name == "reset_host" || test_name == "reset_mac" || test_name == "reset_core") begin
      test_reset_alone();
      finish_run();
    end
  end

  initial begin
    start_run();
    if (test_name == "reset_all") begin
      test_reset_all();
      finish_run();
    end
  end

  initial begin
    start_run();
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

endmodule
