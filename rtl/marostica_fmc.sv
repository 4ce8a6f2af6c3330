module marostica_fmc
  import fmc_pkg::*;
#(
  parameter int MISS_ENTRIES = 48
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         clk_host,
  input  logic         rst_host_n,
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [127:0] host_req_data,
  input  logic         host_snp_valid,
  output logic         host_snp_ready,
  input  logic [127:0] host_snp_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [127:0] host_rsp_data,
  output logic [7:0]   host_rsp_tag,
  output logic [1:0]   host_rsp_kind,
  output logic         host_rsp_error,
  output logic         host_rsp_last,

  input  logic         clk_mac,
  input  logic         rst_mac_n,
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,
  output logic [127:0] mac_tx_tdata,
  output logic         mac_tx_tlast,
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  input  logic [127:0] mac_rx_tdata,
  input  logic [15:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic core_clk;
  logic host_clk;
  logic mac_clk;
  logic core_rst_n;
  logic host_rst_n;
  logic mac_rst_n;
  logic core_rst_host_n;
  logic core_rst_mac_n;

  // request FIFO
  logic         req_wr_run;
  logic [6:0]   req_wr_free;
  logic         req_wr_en;
  logic [127:0] req_wr_data;
  logic         req_wr_end;
  logic         req_rd_flushing;
  logic         req_rd_avail;
  logic         req_rd_en;
  logic         req_rd_end;
  logic [127:0] req_rd_data;

  // snoop FIFO
  logic         snp_wr_run;
  logic         snp_wr_flushing;
  logic [6:0]   snp_wr_free;
  logic         snp_wr_en;
  logic [127:0] snp_wr_data;
  logic         snp_wr_end;
  logic         snp_rd_flushing;
  logic         snp_rd_avail;
  logic         snp_rd_en;
  logic         snp_rd_end;
  logic [127:0] snp_rd_data;

  // response FIFO
  logic         rsp_wr_run;
  logic [6:0]   rsp_wr_free;
  logic         rsp_wr_en;
  logic [127:0] rsp_wr_data;
  logic [11:0]  rsp_wr_side;
  logic         rsp_wr_end;
  logic         rsp_rd_flushing;
  logic         rsp_rd_avail;
  logic         rsp_rd_en;
  logic         rsp_rd_end;
  logic [127:0] rsp_rd_data;
  logic [11:0]  rsp_rd_side;

  // tx FIFO
  logic         tx_wr_run;
  logic         tx_wr_flushing;
  logic [6:0]   tx_wr_free;
  logic         tx_wr_en;
  logic [127:0] tx_wr_data;
  logic [0:0]   tx_wr_side;
  logic         tx_wr_end;
  logic         tx_rd_flushing;
  logic         tx_rd_avail;
  logic         tx_rd_en;
  logic         tx_rd_end;
  logic [127:0] tx_rd_data;
  logic [0:0]   tx_rd_side;

  // rx FIFO
  logic         rx_wr_run;
  logic [6:0]   rx_wr_free;
  logic         rx_wr_en;
  logic [127:0] rx_wr_data;
  logic [1:0]   rx_wr_side;
  logic         rx_wr_end;
  logic         rx_wr_rewind;
  logic         rx_rd_run;
  logic         rx_rd_flushing;
  logic         rx_rd_avail;
  logic         rx_rd_en;
  logic         rx_rd_end;
  logic [127:0] rx_rd_data;
  logic [1:0]   rx_rd_side;

  // pipeline and Ethernet side
  logic                       host_flush;
  logic                       cfg_active;
  logic [15:0]                cfg_tick_period;
  logic [7:0]                 cfg_timeout;
  logic                       frame_valid;
  logic                       frame_write;
  logic [ENTRY_BITS-1:0]      frame_entry;
  logic [GENERATION_BITS-1:0] frame_generation;
  logic [LINE_BITS-1:0]       frame_line;
  logic [1:0]                 frame_chunk;
  logic [15:0]                frame_mask;
  logic [127:0]               frame_data;
  logic [2:0]                 frame_space;
  logic                       fill_valid;
  logic [ENTRY_BITS-1:0]      fill_entry;
  logic [GENERATION_BITS-1:0] fill_generation;
  logic [4:0]                 fill_slot;
  logic                       fill_error;
  logic                       fill_pop;
  logic                       fill_read_en;
  logic [5:0]                 fill_read_row;
  logic [255:0]               fill_read_data;
  logic                       fill_release_valid;
  logic [4:0]                 fill_release_slot;
  logic                       done_valid;
  logic [ENTRY_BITS-1:0]      done_entry;
  logic [GENERATION_BITS-1:0] done_generation;
  logic                       done_error;
  logic                       done_pop;

  // miss table
  logic [LINE_BITS-1:0]       lookup_line;
  logic                       match_valid;
  logic                       candidate_valid;
  logic [ENTRY_BITS-1:0]      candidate_entry;
  logic [GENERATION_BITS-1:0] candidate_generation;
  logic                       alloc_valid;
  logic                       alloc_write;
  logic                       alloc_open;
  logic                       push_valid;
  logic                       push_to_match;
  logic [HOST_TAG_BITS-1:0]   push_tag;
  logic                       close_valid;
  logic                       release_valid;
  logic                       walk_start;
  logic [ENTRY_BITS-1:0]      line_entry;
  logic [LINE_BITS-1:0]       entry_line;
  logic                       probe_in_use;
  logic                       probe_write;
  logic                       probe_open;
  logic                       probe_expired;
  logic [GENERATION_BITS-1:0] probe_generation;
  logic                       probe_waiters;
  logic                       state_read_en;
  logic [ENTRY_BITS-1:0]      state_read_entry;
  logic [HOST_TAG_BITS-1:0]   state_read_tag;
  logic [6:0]                 free_entries;
  logic [6:0]                 free_records;
  logic                       expire_valid;
  logic [ENTRY_BITS-1:0]      expire_entry;
  logic [GENERATION_BITS-1:0] expire_generation;
  logic                       expire_write;
  logic                       walk_busy;
  logic                       walk_wait;
  logic                       walk_valid;
  logic [HOST_TAG_BITS-1:0]   walk_tag;
  logic                       walk_last;
  logic                       walk_ready;
  logic [ENTRY_BITS-1:0]      check_entry;
  logic                       check_open_or_closed;
  logic                       check_arrived;
  logic [GENERATION_BITS-1:0] check_generation;
  logic [LINE_BITS-1:0]       check_line;
  logic                       check_write;
  logic                       arrived_valid;
  logic [ENTRY_BITS-1:0]      arrived_entry;

  // data array
  logic                     hit_valid;
  logic [SET_BITS-1:0]      hit_set;
  logic [1:0]               hit_way;
  logic [HOST_TAG_BITS-1:0] hit_tag;
  logic                     hold_hits;
  logic [1:0]               hit_count;
  logic [SET_BITS-1:0]      exclude_set;
  logic [WAYS-1:0]          exclude_ways;
  logic                     install_valid;
  logic [SET_BITS-1:0]      install_set;
  logic [1:0]               install_way;
  logic                     line_take;
  logic                     line_done;
  logic                     answer_valid;
  logic                     answer_line;
  logic                     line_ready;
  logic                     answer_busy;
  logic                     single_valid;
  logic [HOST_TAG_BITS-1:0] single_tag;
  logic [1:0]               single_kind;
  logic                     single_error;
  logic [2:0]               single_free;

  // chains are stitched by the layout flow
  assign scan_out = 8'd0;

  fmc_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  fmc_clock_mux u_host_clock_mux (
    .clk_func (clk_host),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (host_clk)
  );

  fmc_clock_mux u_mac_clock_mux (
    .clk_func (clk_mac),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (mac_clk)
  );

  fmc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  fmc_reset_sync u_host_reset_sync (
    .clk         (host_clk),
    .rst_async_n (rst_host_n),
    .scan_mode   (scan_mode),
    .rst_n       (host_rst_n)
  );

  fmc_reset_sync u_mac_reset_sync (
    .clk         (mac_clk),
    .rst_async_n (rst_mac_n),
    .scan_mode   (scan_mode),
    .rst_n       (mac_rst_n)
  );

  // core reset at the host and MAC ports
  fmc_reset_sync u_core_reset_host_sync (
    .clk         (host_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_host_n)
  );

  fmc_reset_sync u_core_reset_mac_sync (
    .clk         (mac_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_mac_n)
  );

  // host side
  fmc_host_port u_host_port (
    .clk             (host_clk),
    .rst_n           (host_rst_n),
    .core_rst_n      (core_rst_host_n),
    .scan_en         (scan_en),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_data   (host_req_data),
    .host_snp_valid  (host_snp_valid),
    .host_snp_ready  (host_snp_ready),
    .host_snp_data   (host_snp_data),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_kind   (host_rsp_kind),
    .host_rsp_error  (host_rsp_error),
    .host_rsp_last   (host_rsp_last),
    .req_wr_run      (req_wr_run),
    .req_wr_free     (req_wr_free),
    .req_wr_en       (req_wr_en),
    .req_wr_data     (req_wr_data),
    .req_wr_end      (req_wr_end),
    .snp_wr_run      (snp_wr_run),
    .snp_wr_flushing (snp_wr_flushing),
    .snp_wr_free     (snp_wr_free),
    .snp_wr_en       (snp_wr_en),
    .snp_wr_data     (snp_wr_data),
    .snp_wr_end      (snp_wr_end),
    .rsp_rd_flushing (rsp_rd_flushing),
    .rsp_rd_avail    (rsp_rd_avail),
    .rsp_rd_en       (rsp_rd_en),
    .rsp_rd_end      (rsp_rd_end),
    .rsp_rd_data     (rsp_rd_data),
    .rsp_rd_side     (rsp_rd_side)
  );

  fmc_async_fifo #(
    .SIDE_WIDTH (1)
  ) u_req_fifo (
    .wr_clk      (host_clk),
    .wr_rst_n    (host_rst_n),
    .wr_run      (req_wr_run),
    .wr_flushing (),
    .wr_free     (req_wr_free),
    .wr_en       (req_wr_en),
    .wr_data     (req_wr_data),
    .wr_side     (1'b0),
    .wr_end      (req_wr_end),
    .wr_rewind   (1'b0),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n),
    .rd_run      (),
    .rd_flushing (req_rd_flushing),
    .rd_avail    (req_rd_avail),
    .rd_en       (req_rd_en),
    .rd_end      (req_rd_end),
    .rd_data     (req_rd_data),
    .rd_side     ()
  );

  fmc_async_fifo #(
    .SIDE_WIDTH (1)
  ) u_snp_fifo (
    .wr_clk      (host_clk),
    .wr_rst_n    (host_rst_n),
    .wr_run      (snp_wr_run),
    .wr_flushing (snp_wr_flushing),
    .wr_free     (snp_wr_free),
    .wr_en       (snp_wr_en),
    .wr_data     (snp_wr_data),
    .wr_side     (1'b0),
    .wr_end      (snp_wr_end),
    .wr_rewind   (1'b0),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n),
    .rd_run      (),
    .rd_flushing (snp_rd_flushing),
    .rd_avail    (snp_rd_avail),
    .rd_en       (snp_rd_en),
    .rd_end      (snp_rd_end),
    .rd_data     (snp_rd_data),
    .rd_side     ()
  );

  fmc_async_fifo #(
    .SIDE_WIDTH (12)
  ) u_rsp_fifo (
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n),
    .wr_run      (rsp_wr_run),
    .wr_flushing (),
    .wr_free     (rsp_wr_free),
    .wr_en       (rsp_wr_en),
    .wr_data     (rsp_wr_data),
    .wr_side     (rsp_wr_side),
    .wr_end      (rsp_wr_end),
    .wr_rewind   (1'b0),
    .rd_clk      (host_clk),
    .rd_rst_n    (host_rst_n),
    .rd_run      (),
    .rd_flushing (rsp_rd_flushing),
    .rd_avail    (rsp_rd_avail),
    .rd_en       (rsp_rd_en),
    .rd_end      (rsp_rd_end),
    .rd_data     (rsp_rd_data),
    .rd_side     (rsp_rd_side)
  );

  // MAC side
  fmc_async_fifo #(
    .SIDE_WIDTH (1)
  ) u_tx_fifo (
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n),
    .wr_run      (tx_wr_run),
    .wr_flushing (tx_wr_flushing),
    .wr_free     (tx_wr_free),
    .wr_en       (tx_wr_en),
    .wr_data     (tx_wr_data),
    .wr_side     (tx_wr_side),
    .wr_end      (tx_wr_end),
    .wr_rewind   (1'b0),
    .rd_clk      (mac_clk),
    .rd_rst_n    (mac_rst_n),
    .rd_run      (),
    .rd_flushing (tx_rd_flushing),
    .rd_avail    (tx_rd_avail),
    .rd_en       (tx_rd_en),
    .rd_end      (tx_rd_end),
    .rd_data     (tx_rd_data),
    .rd_side     (tx_rd_side)
  );

  fmc_async_fifo #(
    .SIDE_WIDTH (2)
  ) u_rx_fifo (
    .wr_clk      (mac_clk),
    .wr_rst_n    (mac_rst_n),
    .wr_run      (rx_wr_run),
    .wr_flushing (),
    .wr_free     (rx_wr_free),
    .wr_en       (rx_wr_en),
    .wr_data     (rx_wr_data),
    .wr_side     (rx_wr_side),
    .wr_end      (rx_wr_end),
    .wr_rewind   (rx_wr_rewind),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n),
    .rd_run      (rx_rd_run),
    .rd_flushing (rx_rd_flushing),
    .rd_avail    (rx_rd_avail),
    .rd_en       (rx_rd_en),
    .rd_end      (rx_rd_end),
    .rd_data     (rx_rd_data),
    .rd_side     (rx_rd_side)
  );

  fmc_mac_port u_mac_port (
    .clk            (mac_clk),
    .rst_n          (mac_rst_n),
    .core_rst_n     (core_rst_mac_n),
    .scan_en        (scan_en),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_tready  (mac_tx_tready),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_rx_tvalid  (mac_rx_tvalid),
    .mac_rx_tready  (mac_rx_tready),
    .mac_rx_tdata   (mac_rx_tdata),
    .mac_rx_tkeep   (mac_rx_tkeep),
    .mac_rx_tlast   (mac_rx_tlast),
    .tx_rd_flushing (tx_rd_flushing),
    .tx_rd_avail    (tx_rd_avail),
    .tx_rd_en       (tx_rd_en),
    .tx_rd_end      (tx_rd_end),
    .tx_rd_data     (tx_rd_data),
    .tx_rd_side     (tx_rd_side),
    .rx_wr_run      (rx_wr_run),
    .rx_wr_free     (rx_wr_free),
    .rx_wr_en       (rx_wr_en),
    .rx_wr_data     (rx_wr_data),
    .rx_wr_side     (rx_wr_side),
    .rx_wr_end      (rx_wr_end),
    .rx_wr_rewind   (rx_wr_rewind)
  );

  // core
  fmc_tag_pipe #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_tag_pipe (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .req_rd_flushing      (req_rd_flushing),
    .req_rd_avail         (req_rd_avail),
    .req_rd_en            (req_rd_en),
    .req_rd_end           (req_rd_end),
    .req_rd_data          (req_rd_data),
    .snp_rd_flushing      (snp_rd_flushing),
    .snp_rd_avail         (snp_rd_avail),
    .snp_rd_en            (snp_rd_en),
    .snp_rd_end           (snp_rd_end),
    .snp_rd_data          (snp_rd_data),
    .host_flush           (host_flush),
    .cfg_active           (cfg_active),
    .frame_valid          (frame_valid),
    .frame_write          (frame_write),
    .frame_entry          (frame_entry),
    .frame_generation     (frame_generation),
    .frame_line           (frame_line),
    .frame_chunk          (frame_chunk),
    .frame_mask           (frame_mask),
    .frame_data           (frame_data),
    .frame_space          (frame_space),
    .fill_valid           (fill_valid),
    .fill_entry           (fill_entry),
    .fill_generation      (fill_generation),
    .fill_error           (fill_error),
    .fill_pop             (fill_pop),
    .done_valid           (done_valid),
    .done_entry           (done_entry),
    .done_generation      (done_generation),
    .done_error           (done_error),
    .done_pop             (done_pop),
    .lookup_line          (lookup_line),
    .match_valid          (match_valid),
    .candidate_valid      (candidate_valid),
    .candidate_entry      (candidate_entry),
    .candidate_generation (candidate_generation),
    .alloc_valid          (alloc_valid),
    .alloc_write          (alloc_write),
    .alloc_open           (alloc_open),
    .push_valid           (push_valid),
    .push_to_match        (push_to_match),
    .push_tag             (push_tag),
    .close_valid          (close_valid),
    .release_valid        (release_valid),
    .walk_start           (walk_start),
    .line_entry           (line_entry),
    .entry_line           (entry_line),
    .probe_in_use         (probe_in_use),
    .probe_write          (probe_write),
    .probe_open           (probe_open),
    .probe_expired        (probe_expired),
    .probe_generation     (probe_generation),
    .probe_waiters        (probe_waiters),
    .state_read_en        (state_read_en),
    .state_read_entry     (state_read_entry),
    .state_read_tag       (state_read_tag),
    .free_entries         (free_entries),
    .free_records         (free_records),
    .expire_valid         (expire_valid),
    .expire_entry         (expire_entry),
    .expire_generation    (expire_generation),
    .expire_write         (expire_write),
    .walk_busy            (walk_busy),
    .walk_wait            (walk_wait),
    .hit_valid            (hit_valid),
    .hit_set              (hit_set),
    .hit_way              (hit_way),
    .hit_tag              (hit_tag),
    .exclude_set          (exclude_set),
    .exclude_ways         (exclude_ways),
    .install_valid        (install_valid),
    .install_set          (install_set),
    .install_way          (install_way),
    .line_take            (line_take),
    .line_done            (line_done),
    .answer_valid         (answer_valid),
    .answer_line          (answer_line),
    .single_valid         (single_valid),
    .single_tag           (single_tag),
    .single_kind          (single_kind),
    .single_error         (single_error),
    .hold_hits            (hold_hits),
    .hit_count            (hit_count),
    .single_free          (single_free),
    .line_ready           (line_ready),
    .answer_busy          (answer_busy)
  );

  fmc_miss_table #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_table (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .host_flush           (host_flush),
    .cfg_tick_period      (cfg_tick_period),
    .cfg_timeout          (cfg_timeout),
    .lookup_line          (lookup_line),
    .match_valid          (match_valid),
    .candidate_valid      (candidate_valid),
    .candidate_entry      (candidate_entry),
    .candidate_generation (candidate_generation),
    .alloc_valid          (alloc_valid),
    .alloc_write          (alloc_write),
    .alloc_open           (alloc_open),
    .push_valid           (push_valid),
    .push_to_match        (push_to_match),
    .push_tag             (push_tag),
    .close_valid          (close_valid),
    .release_valid        (release_valid),
    .walk_start           (walk_start),
    .line_entry           (line_entry),
    .entry_line           (entry_line),
    .probe_in_use         (probe_in_use),
    .probe_write          (probe_write),
    .probe_open           (probe_open),
    .probe_expired        (probe_expired),
    .probe_generation     (probe_generation),
    .probe_waiters        (probe_waiters),
    .state_read_en        (state_read_en),
    .state_read_entry     (state_read_entry),
    .state_read_tag       (state_read_tag),
    .free_entries         (free_entries),
    .free_records         (free_records),
    .expire_valid         (expire_valid),
    .expire_entry         (expire_entry),
    .expire_generation    (expire_generation),
    .expire_write         (expire_write),
    .walk_busy            (walk_busy),
    .walk_wait            (walk_wait),
    .walk_valid           (walk_valid),
    .walk_tag             (walk_tag),
    .walk_last            (walk_last),
    .walk_ready           (walk_ready),
    .check_entry          (check_entry),
    .check_open_or_closed (check_open_or_closed),
    .check_arrived        (check_arrived),
    .check_generation     (check_generation),
    .check_line           (check_line),
    .check_write          (check_write),
    .arrived_valid        (arrived_valid),
    .arrived_entry        (arrived_entry)
  );

  fmc_data_array u_data_array (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .host_flush         (host_flush),
    .hit_valid          (hit_valid),
    .hit_set            (hit_set),
    .hit_way            (hit_way),
    .hit_tag            (hit_tag),
    .hold_hits          (hold_hits),
    .hit_count          (hit_count),
    .exclude_set        (exclude_set),
    .exclude_ways       (exclude_ways),
    .install_valid      (install_valid),
    .install_set        (install_set),
    .install_way        (install_way),
    .line_take          (line_take),
    .line_done          (line_done),
    .answer_valid       (answer_valid),
    .answer_line        (answer_line),
    .line_ready         (line_ready),
    .answer_busy        (answer_busy),
    .single_valid       (single_valid),
    .single_tag         (single_tag),
    .single_kind        (single_kind),
    .single_error       (single_error),
    .single_free        (single_free),
    .walk_valid         (walk_valid),
    .walk_tag           (walk_tag),
    .walk_last          (walk_last),
    .walk_ready         (walk_ready),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_error         (fill_error),
    .fill_read_en       (fill_read_en),
    .fill_read_row      (fill_read_row),
    .fill_read_data     (fill_read_data),
    .fill_release_valid (fill_release_valid),
    .fill_release_slot  (fill_release_slot),
    .rsp_wr_run         (rsp_wr_run),
    .rsp_wr_free        (rsp_wr_free),
    .rsp_wr_en          (rsp_wr_en),
    .rsp_wr_data        (rsp_wr_data),
    .rsp_wr_side        (rsp_wr_side),
    .rsp_wr_end         (rsp_wr_end)
  );

  fmc_eth #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_eth (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .frame_valid          (frame_valid),
    .frame_write          (frame_write),
    .frame_entry          (frame_entry),
    .frame_generation     (frame_generation),
    .frame_line           (frame_line),
    .frame_chunk          (frame_chunk),
    .frame_mask           (frame_mask),
    .frame_data           (frame_data),
    .frame_space          (frame_space),
    .check_entry          (check_entry),
    .check_open_or_closed (check_open_or_closed),
    .check_arrived        (check_arrived),
    .check_generation     (check_generation),
    .check_line           (check_line),
    .check_write          (check_write),
    .arrived_valid        (arrived_valid),
    .arrived_entry        (arrived_entry),
    .fill_valid           (fill_valid),
    .fill_entry           (fill_entry),
    .fill_generation      (fill_generation),
    .fill_slot            (fill_slot),
    .fill_error           (fill_error),
    .fill_pop             (fill_pop),
    .fill_read_en         (fill_read_en),
    .fill_read_row        (fill_read_row),
    .fill_read_data       (fill_read_data),
    .fill_release_valid   (fill_release_valid),
    .fill_release_slot    (fill_release_slot),
    .done_valid           (done_valid),
    .done_entry           (done_entry),
    .done_generation      (done_generation),
    .done_error           (done_error),
    .done_pop             (done_pop),
    .cfg_active           (cfg_active),
    .cfg_tick_period      (cfg_tick_period),
    .cfg_timeout          (cfg_timeout),
    .tx_wr_run            (tx_wr_run),
    .tx_wr_flushing       (tx_wr_flushing),
    .tx_wr_free           (tx_wr_free),
    .tx_wr_en             (tx_wr_en),
    .tx_wr_data           (tx_wr_data),
    .tx_wr_side           (tx_wr_side),
    .tx_wr_end            (tx_wr_end),
    .rx_rd_run            (rx_rd_run),
    .rx_rd_flushing       (rx_rd_flushing),
    .rx_rd_avail          (rx_rd_avail),
    .rx_rd_en             (rx_rd_en),
    .rx_rd_end            (rx_rd_end),
    .rx_rd_data           (rx_rd_data),
    .rx_rd_side           (rx_rd_side)
  );

endmodule
