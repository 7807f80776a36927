// ============================================================================
// read_lane.sv
// Read side of one pseudo-channel
// ============================================================================

module read_lane #(
  parameter int LANE          = 0,
  parameter int RX_FIFO_DEPTH = 6
) (
  // clocks, resets and test
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // read port from the PHY
  input  logic         rclk,
  input  logic         rd_valid,
  input  logic [143:0] rd_data,

  // run settings
  input  logic         lane_enable,
  input  logic [31:0]  seed,
  input  logic [15:0]  read_timeout,
  input  logic [15:0]  tsv_threshold,
  input  logic         drain_active,

  // run control and status
  input  logic         run_start,
  input  logic         tag_push,
  input  logic [31:0]  tag_data,
  output logic         tag_stop,
  output logic         tags_empty,
  output logic         read_lost,
  input  logic         run_finish,
  input  logic         run_ok,
  output logic         lane_done,
  input  logic         clear_maps,
  input  logic         clear_counts,
  output logic         map_busy,
  output logic         log_full,
  output logic         spare_exhausted,
  output logic         repair_incomplete,
  output logic         tsv_flag,
  output logic         discarded,

  // register window, reads only
  input  logic         reg_req,
  input  logic [15:0]  reg_addr,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // self-test access to the lane macros
  input  logic         bist_mode,
  input  logic [2:0]   bist_ce,
  input  logic [2:0]   bist_we,
  input  logic [23:0]  bist_addr,
  input  logic [191:0] bist_wdata,
  output logic [191:0] bist_rdata,

  // fuse streamer access to the repair map
  input  logic         fuse_req,
  input  logic         fuse_write,
  input  logic [7:0]   fuse_index,
  input  logic [15:0]  fuse_row,
  output logic         fuse_ack,
  output logic [30:0]  fuse_entry,
  output logic         fuse_pause,
  input  logic         fuse_paused
);

  // --------------------------------------------------------------------------
  // Read clock domain
  // --------------------------------------------------------------------------

  logic         rclk_reset;
  logic         capture_valid;
  logic [143:0] capture_data;

  reset_domain u_rclk_reset (
    .clk         (rclk),
    .rst_n_in    (rst_core_n),
    .test_mode   (test_mode),
    .reset_early (),
    .reset       (rclk_reset)
  );

  read_capture u_capture (
    .rclk     (rclk),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .valid    (capture_valid),
    .data     (capture_data)
  );

  // --------------------------------------------------------------------------
  // Receive FIFO
  // --------------------------------------------------------------------------

  logic         fifo_valid;
  logic [143:0] fifo_word;

  receive_fifo #(
    .DEPTH (RX_FIFO_DEPTH)
  ) u_fifo (
    .rclk        (rclk),
    .rclk_reset  (rclk_reset),
    .write_valid (capture_valid),
    .write_data  (capture_data),
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .read_valid  (fifo_valid),
    .word        (fifo_word)
  );

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic              record_fail;
  logic              record_log;
  logic [8:0]        record_number;
  logic [63:0]       record;
  logic              checker_busy;
  logic [31:0]       compared_count;
  logic [31:0]       failing_count;
  logic [9:0]        records_count;
  logic [31:0]       unlogged_count;
  logic [31:0]       untagged_count;
  logic [35:0]       pin_mask;
  logic [35:0]       tsv_flags;
  logic [35:0][15:0] pin_counts;

  read_checker u_checker (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .seed           (seed),
    .read_timeout   (read_timeout),
    .tsv_threshold  (tsv_threshold),
    .drain_active   (drain_active),
    .run_start      (run_start),
    .run_finish     (run_finish),
    .clear_counts   (clear_counts),
    .tag_push       (tag_push),
    .tag_data       (tag_data),
    .tag_stop       (tag_stop),
    .tags_empty     (tags_empty),
    .read_lost      (read_lost),
    .read_valid     (fifo_valid),
    .word           (fifo_word),
    .record_fail    (record_fail),
    .record_log     (record_log),
    .record_number  (record_number),
    .record         (record),
    .busy           (checker_busy),
    .log_full       (log_full),
    .tsv_flag       (tsv_flag),
    .compared_count (compared_count),
    .failing_count  (failing_count),
    .records_count  (records_count),
    .unlogged_count (unlogged_count),
    .untagged_count (untagged_count),
    .pin_mask       (pin_mask),
    .tsv_flags      (tsv_flags),
    .pin_counts     (pin_counts)
  );

  // --------------------------------------------------------------------------
  // Fail log
  // --------------------------------------------------------------------------

  logic        log_req;
  logic [8:0]  log_number;
  logic        log_ack;
  logic [63:0] log_data;

  fail_logger u_logger (
    .clk           (clk_core),
    .reset         (core_reset),
    .record_log    (record_log),
    .record_number (record_number),
    .record        (record),
    .read_req      (log_req),
    .read_number   (log_number),
    .read_ack      (log_ack),
    .read_data     (log_data),
    .bist_mode     (bist_mode),
    .bist_ce       (bist_ce[1:0]),
    .bist_we       (bist_we[1:0]),
    .bist_addr     (bist_addr[15:0]),
    .bist_wdata    (bist_wdata[127:0]),
    .bist_rdata    (bist_rdata[127:0])
  );

  // --------------------------------------------------------------------------
  // Repair allocation
  // --------------------------------------------------------------------------

  logic        map_req;
  logic [7:0]  map_index;
  logic        map_ack;
  logic [30:0] map_entry;
  logic [31:0] exhausted_count;

  repair_allocator u_alloc (
    .clk               (clk_core),
    .reset             (core_reset),
    .lane_enable       (lane_enable),
    .run_start         (run_start),
    .run_finish        (run_finish),
    .run_ok            (run_ok),
    .clear_maps        (clear_maps),
    .clear_counts      (clear_counts),
    .checker_busy      (checker_busy),
    .tsv_flag          (tsv_flag),
    .read_lost         (read_lost),
    .record_fail       (record_fail),
    .record_row        (record[63:42]),
    .lane_done         (lane_done),
    .map_busy          (map_busy),
    .spare_exhausted   (spare_exhausted),
    .repair_incomplete (repair_incomplete),
    .discarded         (discarded),
    .exhausted_count   (exhausted_count),
    .read_req          (map_req),
    .read_index        (map_index),
    .read_ack          (map_ack),
    .read_entry        (map_entry),
    .fuse_req          (fuse_req),
    .fuse_write        (fuse_write),
    .fuse_index        (fuse_index),
    .fuse_row          (fuse_row),
    .fuse_ack          (fuse_ack),
    .fuse_entry        (fuse_entry),
    .fuse_pause        (fuse_pause),
    .fuse_paused       (fuse_paused),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_ce[2]),
    .bist_we           (bist_we[2]),
    .bist_addr         (bist_addr[23:16]),
    .bist_wdata        (bist_wdata[159:128]),
    .bist_rdata        (bist_rdata[159:128])
  );

  // The map uses the low half of its 64-bit self-test slot.
  assign bist_rdata[191:160] = '0;

  // --------------------------------------------------------------------------
  // Register window
  // --------------------------------------------------------------------------

  lane_window u_window (
    .clk             (clk_core),
    .reset           (core_reset),
    .reg_req         (reg_req),
    .reg_addr        (reg_addr),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .compared_count  (compared_count),
    .failing_count   (failing_count),
    .records_count   (records_count),
    .unlogged_count  (unlogged_count),
    .untagged_count  (untagged_count),
    .exhausted_count (exhausted_count),
    .pin_mask        (pin_mask),
    .tsv_flags       (tsv_flags),
    .pin_counts      (pin_counts),
    .log_req         (log_req),
    .log_number      (log_number),
    .log_ack         (log_ack),
    .log_data        (log_data),
    .map_req         (map_req),
    .map_index       (map_index),
    .map_ack         (map_ack),
    .map_entry       (map_entry)
  );

endmodule
