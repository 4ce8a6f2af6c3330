`timescale 1ps/1ps

package fmc_model_pkg;

  typedef logic [511:0] line_data_t;
  typedef logic [37:0] line_addr_t;

  typedef enum int {
    KIND_LOAD,
    KIND_STORE,
    KIND_SNOOP,
    KIND_RESERVED
  } request_kind_t;

  typedef enum int {
    PENDING,
    ANSWERED,
    VOID
  } request_state_t;

  typedef enum int {
    VOID_NONE,
    VOID_HOST,
    VOID_CORE
  } void_reason_t;

  localparam longint CORE_PS = 1111;
  localparam longint HOST_PS = 1000;
  localparam longint MAC_PS = 1241;

  // rst_core_n falls between host edges. The monitor samples a head beat at the first edge after
  // it was driven, so a response that the port had begun to present when the reset fell is first
  // seen at the next edge at the latest. No later head of an earlier request may follow.
  localparam longint CORE_RESET_LINE_PS = HOST_PS;

  // first rising edges of the bench's clocks, which then repeat at whole periods
  localparam longint HOST_EDGE_PS = 629;
  localparam longint CORE_EDGE_PS = 872;
  localparam longint MAC_EDGE_PS = 1391;

  // error beats that follow a server error status may take this long to come out
  localparam longint ERROR_PATH_PS = 400_000;

  class request_record;
    int id;
    request_kind_t kind;
    logic [7:0] tag;
    line_addr_t line;
    logic [1:0] chunk;
    logic [15:0] mask;
    logic [127:0] data;
    longint accept_ps;
    longint answer_ps;
    request_state_t state;
    void_reason_t void_reason;
    longint void_ps;

    // loads
    int stores_before;
    int floor_version;
    bit expect_error;
    bit expect_data;
    bit may_answer;
    bit answered_error;
    line_data_t answer_data;

    // stores
    bit frame_seen;
    bit executed;
    int version;
    bit error_status;
    longint done_delivered_ps;

    // snoops and the other agent's write that follows them
    int other_version;

    function new();
      id = 0;
      kind = KIND_LOAD;
      tag = 0;
      line = 0;
      chunk = 0;
      mask = 0;
      data = 0;
      accept_ps = 0;
      void_ps = 0;
      stores_before = 0;
      floor_version = 0;
      answer_data = 0;
      state = PENDING;
      void_reason = VOID_NONE;
      answer_ps = -1;
      version = -1;
      other_version = -1;
      done_delivered_ps = -1;
      expect_error = 0;
      expect_data = 0;
      may_answer = 0;
      answered_error = 0;
      frame_seen = 0;
      executed = 0;
      error_status = 0;
    endfunction

    function string describe();
      string name;
      case (kind)
        KIND_LOAD: name = "load";
        KIND_STORE: name = "store";
        KIND_SNOOP: name = "snoop";
        default: name = "reserved";
      endcase
      return $sformatf("%s tag %0d line %011h accepted at %0t ps", name, tag, {line, 6'b0}, accept_ps);
    endfunction
  endclass

  class line_record;
    line_data_t value[$];
    longint written_ps[$];
    int floor_version;
    int read_frames;
    longint read_ps[$];
    request_record stores[$];
    request_record loads[$];
    longint error_answer_ps[$];

    function new();
      floor_version = 0;
      read_frames = 0;
    endfunction
  endclass

  class fmc_model;
    line_record lines[line_addr_t];
    request_record requests[int];
    request_record snoops[int];
    request_record voided_requests[int];
    request_record voided_snoops[int];
    request_record deferred[$];
    int next_id;
    int errors;
    int max_messages;

    // timeouts as configured, over the whole run
    longint timeout_floor_ps;
    longint timeout_ceiling_ps;
    int tick_in_use;
    longint period_ps;

    // windows in which the slice may not have been active
    longint inactive_from[$];
    longint inactive_to[$];
    longint inactive_since;

    longint core_reset_ps;
    longint core_release_ps;
    longint host_reset_ps;
    longint mac_reset_ps;
    longint mac_settled_ps;
    longint config_change_ps;

    bit trace;
    bit response_matched;
    bit write_matched;

    int loads_checked;
    int stores_checked;
    int snoops_checked;

    function new();
      trace = 0;
      response_matched = 0;
      write_matched = 0;
      max_messages = 40;
      next_id = 0;
      errors = 0;
      loads_checked = 0;
      stores_checked = 0;
      snoops_checked = 0;
      timeout_floor_ps = 254 * 1024 * CORE_PS;
      timeout_ceiling_ps = 256 * 1024 * CORE_PS;
      tick_in_use = 1024;
      period_ps = 255 * 1024 * CORE_PS;
      inactive_since = 0;
      core_reset_ps = -1;
      core_release_ps = -1;
      host_reset_ps = -1;
      mac_reset_ps = -1;
      mac_settled_ps = -1;
      config_change_ps = -1;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_messages)
        $display("[%0t ps] FAIL %s", $time, message);
      if (errors == max_messages)
        $display("[%0t ps] further failures are counted but not printed", $time);
    endfunction

    // initial server contents
    function line_data_t initial_line(line_addr_t line);
      line_data_t value;
      for (int word = 0; word < 8; word++) begin
        logic [63:0] x;
        x = {line, 26'(word)} ^ 64'h9e37_79b9_7f4a_7c15;
        x = x ^ (x >> 29);
        x = x * 64'hbf58_476d_1ce4_e5b9;
        x = x ^ (x >> 32);
        x = x * 64'h94d0_49bb_1331_11eb;
        x = x ^ (x >> 31);
        value[64 * word +: 64] = x;
      end
      return value;
    endfunction

    function line_record get_line(line_addr_t line);
      if (!lines.exists(line)) begin
        line_record record = new();
        record.value.push_back(initial_line(line));
        record.written_ps.push_back(0);
        lines[line] = record;
      end
      return lines[line];
    endfunction

    function line_data_t current_value(line_addr_t line);
      line_record record = get_line(line);
      return record.value[record.value.size() - 1];
    endfunction

    // configuration and resets

    // the tick period in use may run out once more before a new one applies
    function void set_timeout(int tick, int timeout);
      longint low = longint'(timeout - 1) * tick * CORE_PS;
      longint high = longint'(timeout + 1) * tick * CORE_PS + longint'(tick_in_use) * CORE_PS;
      tick_in_use = tick;
      period_ps = longint'(timeout) * tick * CORE_PS;
      if (low < 0)
        low = 0;
      if (low < timeout_floor_ps)
        timeout_floor_ps = low;
      if (high > timeout_ceiling_ps || config_change_ps < 0)
        timeout_ceiling_ps = high;
      config_change_ps = $time;
    endfunction

    function void set_inactive(longint now);
      if (inactive_since < 0)
        inactive_since = now;
      config_change_ps = now;
    endfunction

    function void set_active(longint now);
      if (inactive_since >= 0) begin
        inactive_from.push_back(inactive_since);
        inactive_to.push_back(now);
        inactive_since = -1;
      end
      config_change_ps = now;
    endfunction

    function bit possibly_inactive(longint start, longint stop);
      if (inactive_since >= 0 && inactive_since <= stop)
        return 1;
      foreach (inactive_from[i])
        if (inactive_from[i] <= stop && inactive_to[i] >= start)
          return 1;
      return 0;
    endfunction

    function void void_all(void_reason_t reason, longint now);
      foreach (requests[tag]) begin
        request_record record = requests[tag];
        record.state = VOID;
        record.void_reason = reason;
        record.void_ps = now;
        voided_requests[tag] = record;
      end
      requests.delete();
      foreach (snoops[tag]) begin
        request_record record = snoops[tag];
        record.state = VOID;
        record.void_reason = reason;
        record.void_ps = now;
        voided_snoops[tag] = record;
      end
      snoops.delete();
    endfunction

    function void host_reset(longint now);
      host_reset_ps = now;
      void_all(VOID_HOST, now);
    endfunction

    function void core_reset(longint now);
      core_reset_ps = now;
      period_ps = 255 * 1024 * CORE_PS;
      void_all(VOID_CORE, now);
      set_inactive(now);
    endfunction

    function void mac_reset(longint now);
      mac_reset_ps = now;
      mac_settled_ps = now + 1_000_000;
    endfunction

    // frames made until the tx FIFO has restarted may be lost with it
    function void mac_released(longint now);
      mac_settled_ps = now + 300_000;
    endfunction

    function void core_released(longint now);
      core_release_ps = now;
    endfunction

    // edges of a port's clock from the first after rst_core_n falls to the second after it
    // rises, at which the port takes and starts nothing new
    function bit core_blocks(longint now, longint first_edge, longint period);
      longint second;
      if (core_reset_ps < 0 || now <= core_reset_ps)
        return 0;
      if (core_release_ps < core_reset_ps)
        return 1;
      second = core_release_ps < first_edge ? first_edge : first_edge + ((core_release_ps - first_edge) / period + 1) * period;
      second += period;
      return now <= second;
    endfunction

    function bit host_blocked(longint now);
      return core_blocks(now, HOST_EDGE_PS, HOST_PS);
    endfunction

    function bit mac_blocked(longint now);
      return core_blocks(now, MAC_EDGE_PS, MAC_PS);
    endfunction

    // host side

    function request_record new_record(request_kind_t kind, logic [7:0] tag, line_addr_t line, longint now);
      request_record record = new();
      record.id = next_id++;
      record.kind = kind;
      record.tag = tag;
      record.line = line;
      record.accept_ps = now;
      return record;
    endfunction

    function void register(request_record record, bit is_snoop);
      int tag = int'(record.tag);
      if (is_snoop) begin
        if (snoops.exists(tag))
          fail($sformatf("bench reused snoop tag %0d", tag));
        voided_snoops.delete(tag);
      end else begin
        if (requests.exists(tag))
          fail($sformatf("bench reused request tag %0d", tag));
        voided_requests.delete(tag);
      end
      if (host_blocked(record.accept_ps)) begin
        fail($sformatf("host port took %s while the core was in reset (since %0t ps)", record.describe(), core_reset_ps));
        record.state = VOID;
        record.void_reason = VOID_CORE;
        record.may_answer = 1;
        record.void_ps = record.accept_ps;
        if (is_snoop)
          voided_snoops[tag] = record;
        else
          voided_requests[tag] = record;
      end else if (is_snoop) begin
        snoops[tag] = record;
      end else begin
        requests[tag] = record;
      end
    endfunction

    function request_record load_accepted(logic [7:0] tag, line_addr_t line, longint now);
      request_record record = new_record(KIND_LOAD, tag, line, now);
      line_record target = get_line(line);
      record.stores_before = target.stores.size();
      record.floor_version = target.floor_version;
      target.loads.push_back(record);
      register(record, 0);
      return record;
    endfunction

    function request_record store_accepted(logic [7:0] tag, line_addr_t line, logic [1:0] chunk,
                                           logic [15:0] mask, logic [127:0] data, longint now);
      request_record record = new_record(KIND_STORE, tag, line, now);
      line_record target = get_line(line);
      record.chunk = chunk;
      record.mask = mask;
      record.data = data;
      target.stores.push_back(record);
      register(record, 0);
      return record;
    endfunction

    function request_record reserved_accepted(logic [7:0] tag, line_addr_t line, longint now);
      request_record record = new_record(KIND_RESERVED, tag, line, now);
      record.expect_error = 1;
      register(record, 0);
      return record;
    endfunction

    function request_record snoop_accepted(logic [7:0] tag, line_addr_t line, longint now);
      request_record record = new_record(KIND_SNOOP, tag, line, now);
      register(record, 1);
      return record;
    endfunction

    // a store's data beat taken after its header was voided belongs to no live request
    function void void_store(request_record record, void_reason_t reason, longint now);
      int tag = int'(record.tag);
      if (record.state != PENDING)
        return;
      record.state = VOID;
      record.void_reason = reason;
      record.void_ps = now;
      requests.delete(tag);
      voided_requests[tag] = record;
    endfunction

    // server side

    function void raise_floor(line_addr_t line, int version);
      line_record target = get_line(line);
      if (version > target.floor_version)
        target.floor_version = version;
    endfunction

    function int add_version(line_addr_t line, line_data_t value, longint now);
      line_record target = get_line(line);
      if (trace)
        $display("[%0t ps] line %011h version %0d written, beat 0 %032h", now, {line, 6'b0}, target.value.size(), value[127:0]);
      target.value.push_back(value);
      target.written_ps.push_back(now);
      return target.value.size() - 1;
    endfunction

    // the other agent's write, which its snoop announced
    function void other_write(request_record snoop, line_data_t value, longint now);
      snoop.other_version = add_version(snoop.line, value, now);
      if (snoop.state == ANSWERED)
        raise_floor(snoop.line, snoop.other_version);
    endfunction

    function line_data_t read_frame(line_addr_t line, longint now);
      line_record target = get_line(line);
      bit waiting = 0;
      if (trace)
        $display("[%0t ps] line %011h read at version %0d", now, {line, 6'b0}, target.value.size() - 1);
      target.read_frames++;
      target.read_ps.push_back(now);
      foreach (target.loads[i])
        if (target.loads[i].state != ANSWERED || target.loads[i].answered_error)
          waiting = 1;
      if (!waiting)
        fail($sformatf("read frame for line 0x%010h, which no load is waiting for", {line, 6'b0}));
      return current_value(line);
    endfunction

    function int read_frame_count(line_addr_t line);
      line_record target = get_line(line);
      return target.read_frames;
    endfunction

    function void error_answer_sent(line_addr_t line, longint now);
      line_record target = get_line(line);
      target.error_answer_ps.push_back(now);
    endfunction

    // match a write frame to the earliest store with the same content
    function request_record write_frame(line_addr_t line, logic [1:0] chunk, logic [15:0] mask,
                                        logic [127:0] data, longint now);
      line_record target = get_line(line);
      request_record found;
      int position = -1;
      write_matched = 0;
      foreach (target.stores[i]) begin
        request_record store = target.stores[i];
        if (position < 0 && !store.frame_seen && store.chunk == chunk && store.mask == mask && store.data == data)
          position = i;
      end
      if (position < 0) begin
        fail($sformatf("write frame for line 0x%010h chunk %0d mask %04h matches no store", {line, 6'b0}, chunk, mask));
        return null;
      end
      found = target.stores[position];
      found.frame_seen = 1;
      write_matched = 1;
      for (int i = 0; i < position; i++) begin
        request_record earlier = target.stores[i];
        if (!earlier.frame_seen && earlier.state == PENDING && earlier.accept_ps > mac_settled_ps
            && earlier.accept_ps > config_change_ps && !possibly_inactive(earlier.accept_ps, now))
          fail($sformatf("write frame of %s left before that of the earlier %s", found.describe(), earlier.describe()));
      end
      return found;
    endfunction

    function void execute_write(request_record store, longint now);
      line_data_t value = current_value(store.line);
      for (int i = 0; i < 16; i++)
        if (store.mask[i])
          value[8 * (16 * store.chunk + i) +: 8] = store.data[8 * i +: 8];
      store.executed = 1;
      store.version = add_version(store.line, value, now);
    endfunction

    // responses

    function bit load_error_allowed(request_record record, longint now);
      line_record target = get_line(record.line);
      if (possibly_inactive(record.accept_ps, now))
        return 1;
      foreach (target.loads[i]) begin
        request_record other = target.loads[i];
        if (other.accept_ps <= record.accept_ps && (other.state != ANSWERED || other.answer_ps >= record.accept_ps))
          if (now - other.accept_ps >= timeout_floor_ps)
            return 1;
      end
      foreach (target.error_answer_ps[i])
        if (target.error_answer_ps[i] <= now && record.accept_ps <= target.error_answer_ps[i] + ERROR_PATH_PS)
          return 1;
      return 0;
    endfunction

    function bit store_error_allowed(request_record record, longint now);
      if (possibly_inactive(record.accept_ps, now))
        return 1;
      if (record.error_status)
        return 1;
      if (now - record.accept_ps >= timeout_floor_ps)
        return 1;
      return 0;
    endfunction

    // a load's data must be a version of its line that it may see: every store before it in
    // request order, none after it, and each snooped write that was visible with its snoop
    // answered before the load was accepted
    function bit load_ready(request_record record);
      line_record target = get_line(record.line);
      for (int i = 0; i < record.stores_before; i++)
        if (target.stores[i].state == PENDING)
          return 0;
      return 1;
    endfunction

    // a store that failed, or that a reset discarded, may have landed or not. The load must still
    // see it when the server executed it before the load was taken and read no copy of the line
    // in between that the slice could have kept.
    function bit store_seen_by(request_record store, line_record target, request_record load);
      longint written = target.written_ps[store.version];
      if (store.state != VOID && !(store.state == ANSWERED && store.answered_error))
        return 1;
      if (written >= load.accept_ps)
        return 0;
      foreach (target.read_ps[i])
        if (target.read_ps[i] >= store.accept_ps && target.read_ps[i] <= written)
          return 0;
      return 1;
    endfunction

    function void check_load(request_record record);
      line_record target = get_line(record.line);
      int low = record.floor_version;
      int high = target.value.size();
      bit found = 0;
      for (int i = 0; i < target.stores.size(); i++) begin
        request_record store = target.stores[i];
        if (store.executed) begin
          if (i < record.stores_before) begin
            if (store.version > low && store_seen_by(store, target, record))
              low = store.version;
          end else if (store.version < high) begin
            high = store.version;
          end
        end
      end
      for (int version = low; version < high; version++)
        if (target.written_ps[version] <= record.answer_ps && target.value[version] == record.answer_data)
          found = 1;
      loads_checked++;
      if (!found) begin
        string detail = "";
        for (int version = 0; version < target.value.size(); version++)
          if (target.value[version] == record.answer_data)
            detail = $sformatf(" (it equals version %0d)", version);
        fail($sformatf("%s answered at %0t ps with data outside versions %0d to %0d of %0d%s; beat 0 seen %032h, version %0d has %032h",
                       record.describe(), record.answer_ps, low, high - 1, target.value.size(), detail,
                       record.answer_data[127:0], low, target.value[low][127:0]));
      end
    endfunction

    function void check_deferred(bit force_all);
      request_record waiting[$];
      foreach (deferred[i]) begin
        if (force_all || load_ready(deferred[i]))
          check_load(deferred[i]);
        else
          waiting.push_back(deferred[i]);
      end
      deferred = waiting;
    endfunction

    function bit late_answer_allowed(bit is_snoop, int key, longint presented_ps);
      request_record record;
      if (is_snoop) begin
        if (!voided_snoops.exists(key))
          return 0;
        record = voided_snoops[key];
      end else begin
        if (!voided_requests.exists(key))
          return 0;
        record = voided_requests[key];
      end
      if (record.void_reason != VOID_CORE)
        return 0;
      if (record.may_answer)
        return 1;
      if (presented_ps >= 0 && presented_ps <= core_reset_ps + CORE_RESET_LINE_PS)
        return 1;
      return 0;
    endfunction

    // one response taken at the host port, returning the record so that its tag can be freed
    function request_record response(int kind, logic [7:0] tag, bit error, line_data_t data,
                                     longint presented_ps, longint now);
      request_record record;
      int key = int'(tag);
      bit late = 0;
      response_matched = 0;
      if (kind == 2) begin
        if (snoops.exists(key)) begin
          record = snoops[key];
          snoops.delete(key);
        end else if (late_answer_allowed(1, key, presented_ps)) begin
          record = voided_snoops[key];
          voided_snoops.delete(key);
          late = 1;
        end else begin
          fail($sformatf("snoop response with tag %0d, which no live snoop has%s", tag,
                         voided_snoops.exists(key) ? " (its snoop was voided by a reset)" : ""));
          return null;
        end
      end else begin
        if (requests.exists(key)) begin
          record = requests[key];
          requests.delete(key);
        end else if (late_answer_allowed(0, key, presented_ps)) begin
          record = voided_requests[key];
          voided_requests.delete(key);
          late = 1;
        end else begin
          fail($sformatf("response kind %0d with tag %0d, which no live request has%s", kind, tag,
                         voided_requests.exists(key) ? " (its request was voided by a reset)" : ""));
          return null;
        end
      end
      response_matched = 1;
      record.state = ANSWERED;
      record.answer_ps = now;
      record.answered_error = error;

      case (record.kind)
        KIND_SNOOP: begin
          snoops_checked++;
          if (error)
            fail($sformatf("%s answered with an error", record.describe()));
          if (kind != 2)
            fail($sformatf("%s answered with kind %0d", record.describe(), kind));
          if (record.other_version >= 0)
            raise_floor(record.line, record.other_version);
        end
        KIND_RESERVED: begin
          if (kind != 0 || !error)
            fail($sformatf("%s answered with kind %0d error %0d, expected an error of kind 0", record.describe(), kind, error));
        end
        KIND_LOAD: begin
          if (kind != 0)
            fail($sformatf("%s answered with kind %0d", record.describe(), kind));
          else if (error) begin
            loads_checked++;
            if (record.expect_data)
              fail($sformatf("%s answered with an error where the line was due", record.describe()));
            else if (!record.expect_error && !late && !load_error_allowed(record, now))
              fail($sformatf("%s answered with an error after %0d ns, with the slice active and no server fault",
                             record.describe(), (now - record.accept_ps) / 1000));
          end else begin
            if (record.expect_error)
              fail($sformatf("%s answered with data where an error was due", record.describe()));
            record.answer_data = data;
            deferred.push_back(record);
            check_deferred(0);
          end
        end
        KIND_STORE: begin
          stores_checked++;
          if (kind != 1)
            fail($sformatf("%s answered with kind %0d", record.describe(), kind));
          else if (error) begin
            if (record.expect_data)
              fail($sformatf("%s answered with an error where success was due", record.describe()));
            else if (!record.expect_error && !late && !store_error_allowed(record, now))
              fail($sformatf("%s answered with an error after %0d ns, with the slice active and no server fault",
                             record.describe(), (now - record.accept_ps) / 1000));
          end else begin
            if (record.expect_error)
              fail($sformatf("%s answered with success where an error was due", record.describe()));
            else if (record.done_delivered_ps < 0)
              fail($sformatf("%s answered with success before any good write done frame reached the slice", record.describe()));
            else if (record.done_delivered_ps - record.accept_ps > timeout_ceiling_ps + ERROR_PATH_PS)
              fail($sformatf("%s answered with success from a write done that came after its timeout", record.describe()));
          end
          check_deferred(0);
        end
      endcase
      return record;
    endfunction

    function int pending_count();
      return requests.size() + snoops.size();
    endfunction

    function void report_open();
      foreach (requests[tag])
        fail($sformatf("%s is still open", requests[tag].describe()));
      foreach (snoops[tag])
        fail($sformatf("%s is still open", snoops[tag].describe()));
    endfunction

    function void finish();
      check_deferred(1);
      foreach (requests[tag])
        fail($sformatf("%s was never answered", requests[tag].describe()));
      foreach (snoops[tag])
        fail($sformatf("%s was never answered", snoops[tag].describe()));
    endfunction
  endclass

  fmc_model scoreboard;

endpackage
