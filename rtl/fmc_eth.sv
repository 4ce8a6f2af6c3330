module fmc_eth #(
  parameter int MISS_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_valid,
  input  logic         frame_write,
  input  logic [5:0]   frame_entry,
  input  logic [3:0]   frame_generation,
  input  logic [37:0]  frame_line,
  input  logic [1:0]   frame_chunk,
  input  logic [15:0]  frame_mask,
  input  logic [127:0] frame_data,
  output logic [2:0]   frame_space,

  output logic [5:0]   check_entry,
  input  logic         check_open_or_closed,
  input  logic         check_arrived,
  input  logic [3:0]   check_generation,
  input  logic [37:0]  check_line,
  input  logic         check_write,

  output logic         arrived_valid,
  output logic [5:0]   arrived_entry,

  output logic         fill_valid,
  output logic [5:0]   fill_entry,
  output logic [3:0]   fill_generation,
  output logic [4:0]   fill_slot,
  output logic         fill_error,
  input  logic         fill_pop,
  input  logic         fill_read_en,
  input  logic [5:0]   fill_read_row,
  output logic [255:0] fill_read_data,
  input  logic         fill_release_valid,
  input  logic [4:0]   fill_release_slot,

  output logic         done_valid,
  output logic [5:0]   done_entry,
  output logic [3:0]   done_generation,
  output logic         done_error,
  input  logic         done_pop,

  output logic         cfg_active,
  output logic [15:0]  cfg_tick_period,
  output logic [7:0]   cfg_timeout,

  input  logic         tx_wr_run,
  input  logic         tx_wr_flushing,
  input  logic [6:0]   tx_wr_free,
  output logic         tx_wr_en,
  output logic [127:0] tx_wr_data,
  output logic [0:0]   tx_wr_side,
  output logic         tx_wr_end,

  input  logic         rx_rd_run,
  input  logic         rx_rd_flushing,
  input  logic         rx_rd_avail,
  output logic         rx_rd_en,
  output logic         rx_rd_end,
  input  logic [127:0] rx_rd_data,
  input  logic [1:0]   rx_rd_side
);

  logic [47:0] slice_mac;
  logic [47:0] server_mac;
  logic [15:0] ether_type;
  logic [15:0] session;
  logic        session_valid;
  logic        restarted;
  logic [15:0] stale_count;
  logic [15:0] bad_count;
  logic        reply_pending;
  logic        reply_refused;
  logic        reply_taken;
  logic        reply_sent;

  logic        apply_valid;
  logic [15:0] apply_session;
  logic [47:0] apply_slice_mac;
  logic [47:0] apply_server_mac;
  logic [15:0] apply_ether_type;
  logic [15:0] apply_tick_period;
  logic [7:0]  apply_timeout;
  logic        apply_enable;
  logic        count_stale;
  logic        count_bad;

  logic         ram_write_request;
  logic         ram_write_grant;
  logic [5:0]   ram_write_row;
  logic [255:0] ram_write_data;

  fmc_eth_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .apply_valid       (apply_valid),
    .apply_session     (apply_session),
    .apply_slice_mac   (apply_slice_mac),
    .apply_server_mac  (apply_server_mac),
    .apply_ether_type  (apply_ether_type),
    .apply_tick_period (apply_tick_period),
    .apply_timeout     (apply_timeout),
    .apply_enable      (apply_enable),
    .count_stale       (count_stale),
    .count_bad         (count_bad),
    .reply_taken       (reply_taken),
    .reply_sent        (reply_sent),
    .reply_pending     (reply_pending),
    .reply_refused     (reply_refused),
    .slice_mac         (slice_mac),
    .server_mac        (server_mac),
    .ether_type        (ether_type),
    .session           (session),
    .session_valid     (session_valid),
    .tick_period       (cfg_tick_period),
    .timeout           (cfg_timeout),
    .active            (cfg_active),
    .restarted         (restarted),
    .stale_count       (stale_count),
    .bad_count         (bad_count)
  );

  fmc_eth_framer #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .frame_valid      (frame_valid),
    .frame_write      (frame_write),
    .frame_entry      (frame_entry),
    .frame_generation (frame_generation),
    .frame_line       (frame_line),
    .frame_chunk      (frame_chunk),
    .frame_mask       (frame_mask),
    .frame_data       (frame_data),
    .frame_space      (frame_space),
    .slice_mac        (slice_mac),
    .server_mac       (server_mac),
    .ether_type       (ether_type),
    .session          (session),
    .active           (cfg_active),
    .restarted        (restarted),
    .stale_count      (stale_count),
    .bad_count        (bad_count),
    .reply_pending    (reply_pending),
    .reply_refused    (reply_refused),
    .reply_taken      (reply_taken),
    .reply_sent       (reply_sent),
    .config_change    (apply_valid),
    .tx_wr_run        (tx_wr_run),
    .tx_wr_flushing   (tx_wr_flushing),
    .tx_wr_free       (tx_wr_free),
    .tx_wr_en         (tx_wr_en),
    .tx_wr_data       (tx_wr_data),
    .tx_wr_side       (tx_wr_side),
    .tx_wr_end        (tx_wr_end)
  );

  fmc_eth_parser #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_parser (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .rx_rd_run            (rx_rd_run),
    .rx_rd_flushing       (rx_rd_flushing),
    .rx_rd_avail          (rx_rd_avail),
    .rx_rd_en             (rx_rd_en),
    .rx_rd_end            (rx_rd_end),
    .rx_rd_data           (rx_rd_data),
    .rx_rd_side           (rx_rd_side),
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
    .fill_release_valid   (fill_release_valid),
    .fill_release_slot    (fill_release_slot),
    .done_valid           (done_valid),
    .done_entry           (done_entry),
    .done_generation      (done_generation),
    .done_error           (done_error),
    .done_pop             (done_pop),
    .ram_write_request    (ram_write_request),
    .ram_write_row        (ram_write_row),
    .ram_write_data       (ram_write_data),
    .ram_write_grant      (ram_write_grant),
    .slice_mac            (slice_mac),
    .ether_type           (ether_type),
    .session              (session),
    .session_valid        (session_valid),
    .reply_pending        (reply_pending),
    .apply_valid          (apply_valid),
    .apply_session        (apply_session),
    .apply_slice_mac      (apply_slice_mac),
    .apply_server_mac     (apply_server_mac),
    .apply_ether_type     (apply_ether_type),
    .apply_tick_period    (apply_tick_period),
    .apply_timeout        (apply_timeout),
    .apply_enable         (apply_enable),
    .count_stale          (count_stale),
    .count_bad            (count_bad)
  );

  // fill buffer, single port: core reads win and the parser write waits
  assign ram_write_grant = ram_write_request && !fill_read_en;

  fmc_sram_64x256 u_fill_ram (
    .clk   (clk),
    .ce    (fill_read_en || ram_write_request),
    .we    (!fill_read_en),
    .addr  (fill_read_en ? fill_read_row : ram_write_row),
    .wdata (ram_write_data),
    .rdata (fill_read_data)
  );

endmodule
