// ============================================================================
// runnel_mbist.sv
// HBM3 channel test and repair engine, top level
// ============================================================================

module runnel_mbist #(
  parameter int RX_FIFO_DEPTH = 6
) (
  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // repair stream
  output logic         fuse_valid,
  output logic [31:0]  fuse_data,
  input  logic         fuse_ready,

  // write lanes
  output logic [143:0] wr0_data,
  output logic [23:0]  wr0_cmd,
  output logic         wclk0,
  output logic [143:0] wr1_data,
  output logic [23:0]  wr1_cmd,
  output logic         wclk1,

  // read lanes
  input  logic         rclk0,
  input  logic         rd0_valid,
  input  logic [143:0] rd0_data,
  input  logic         rclk1,
  input  logic         rd1_valid,
  input  logic [143:0] rd1_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_reset_early;
  logic core_reset;

  reset_domain u_core_reset (
    .clk         (clk_core),
    .rst_n_in    (rst_core_n),
    .test_mode   (test_mode),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  // ==========================================================================
  // APB and registers
  // ==========================================================================

  logic        bus_idle;
  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_error;

  apb_bridge u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .core_reset  (core_reset),
    .test_mode   (test_mode),
    .bus_idle    (bus_idle),
    .bus_request (bus_request),
    .bus_write   (bus_write),
    .bus_address (bus_address),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error)
  );

  // Settings
  logic        fuse_enable;
  logic [1:0]  cfg_lane_enable;
  logic [27:0] cfg_address_low;
  logic [27:0] cfg_address_high;
  logic [31:0] cfg_seed;
  logic [5:0]  cfg_t_rcd;
  logic [5:0]  cfg_t_rp;
  logic [5:0]  cfg_t_ras;
  logic [5:0]  cfg_t_wr;
  logic [5:0]  cfg_t_rtw;
  logic [5:0]  cfg_t_wtr;
  logic [5:0]  cfg_t_rrd;
  logic [15:0] cfg_refresh_interval;
  logic [9:0]  cfg_t_rfc;
  logic [5:0]  cfg_t_rrefd;
  logic [15:0] cfg_read_timeout;
  logic [9:0]  cfg_drain_cycles;
  logic [15:0] cfg_tsv_threshold;
  logic [5:0]  cfg_program_start;

  // Control and status
  logic        start_request;
  logic        abort_request;
  logic        clear_maps;
  logic        clear_counts;
  logic        busy;
  logic        status_selftest;
  logic        status_run;
  logic        status_drain;
  logic        status_done;
  logic        status_bad_instruction;
  logic        status_aborted;
  logic        status_rebuild;
  logic        status_bad_refresh;
  logic [6:0]  selftest_result;
  logic        run_start;

  // Lane status, index is the lane
  logic [1:0]  read_lost;
  logic [1:0]  discarded;
  logic [1:0]  spare_exhausted;
  logic [1:0]  repair_incomplete;
  logic [1:0]  log_full;
  logic [1:0]  tsv_flag;
  logic [1:0]  tag_stop;
  logic [1:0]  tags_empty;
  logic [1:0]  lane_done;
  logic [1:0]  map_busy;

  // Program store users
  logic        program_request;
  logic        program_write;
  logic [5:0]  program_address;
  logic [26:0] program_wdata;
  logic        program_ack;
  logic [26:0] program_rdata;

  // Lane windows
  logic [1:0]  lane_request;
  logic [15:0] lane_address;
  logic [1:0]  lane_ack;
  logic [31:0] lane_rdata0;
  logic [31:0] lane_rdata1;

  register_file u_regs (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .bus_idle               (bus_idle),
    .bus_request            (bus_request),
    .bus_write              (bus_write),
    .bus_address            (bus_address),
    .bus_wdata              (bus_wdata),
    .bus_ack                (bus_ack),
    .bus_rdata              (bus_rdata),
    .bus_error              (bus_error),
    .fuse_enable            (fuse_enable),
    .cfg_lane_enable        (cfg_lane_enable),
    .cfg_address_low        (cfg_address_low),
    .cfg_address_high       (cfg_address_high),
    .cfg_seed               (cfg_seed),
    .cfg_t_rcd              (cfg_t_rcd),
    .cfg_t_rp               (cfg_t_rp),
    .cfg_t_ras              (cfg_t_ras),
    .cfg_t_wr               (cfg_t_wr),
    .cfg_t_rtw              (cfg_t_rtw),
    .cfg_t_wtr              (cfg_t_wtr),
    .cfg_t_rrd              (cfg_t_rrd),
    .cfg_refresh_interval   (cfg_refresh_interval),
    .cfg_t_rfc              (cfg_t_rfc),
    .cfg_t_rrefd            (cfg_t_rrefd),
    .cfg_read_timeout       (cfg_read_timeout),
    .cfg_drain_cycles       (cfg_drain_cycles),
    .cfg_tsv_threshold      (cfg_tsv_threshold),
    .cfg_program_start      (cfg_program_start),
    .start_request          (start_request),
    .abort_request          (abort_request),
    .clear_maps             (clear_maps),
    .clear_counts           (clear_counts),
    .busy                   (busy),
    .status_selftest        (status_selftest),
    .status_run             (status_run),
    .status_drain           (status_drain),
    .status_done            (status_done),
    .status_bad_instruction (status_bad_instruction),
    .status_aborted         (status_aborted),
    .status_rebuild         (status_rebuild),
    .status_bad_refresh     (status_bad_refresh),
    .selftest_result        (selftest_result),
    .read_lost              (read_lost),
    .discarded              (discarded),
    .spare_exhausted        (spare_exhausted),
    .repair_incomplete      (repair_incomplete),
    .log_full               (log_full),
    .tsv_flag               (tsv_flag),
    .program_request        (program_request),
    .program_write          (program_write),
    .program_address        (program_address),
    .program_wdata          (program_wdata),
    .program_ack            (program_ack),
    .program_rdata          (program_rdata),
    .lane_request           (lane_request),
    .lane_address           (lane_address),
    .lane_ack               (lane_ack),
    .lane_rdata0            (lane_rdata0),
    .lane_rdata1            (lane_rdata1)
  );

  // ==========================================================================
  // Self-test and program store
  // ==========================================================================

  logic         selftest_start;
  logic         selftest_done;
  logic         selftest_fuse_pause;
  logic         fuse_paused;
  logic         bist_mode;
  logic         bist_program_ce;
  logic         bist_program_we;
  logic [5:0]   bist_program_address;
  logic [27:0]  bist_program_wdata;
  logic [27:0]  program_stored_word;
  logic [2:0]   bist_lane0_ce;
  logic [2:0]   bist_lane0_we;
  logic [23:0]  bist_lane0_address;
  logic [191:0] bist_lane0_wdata;
  logic [191:0] bist_lane0_rdata;
  logic [2:0]   bist_lane1_ce;
  logic [2:0]   bist_lane1_we;
  logic [23:0]  bist_lane1_address;
  logic [191:0] bist_lane1_wdata;
  logic [191:0] bist_lane1_rdata;

  self_test u_selftest (
    .clk          (clk_core),
    .reset        (core_reset),
    .start        (selftest_start),
    .clear_result (run_start),
    .busy         (),
    .done         (selftest_done),
    .result       (selftest_result),
    .fuse_pause   (selftest_fuse_pause),
    .fuse_paused  (fuse_paused),
    .bist_mode    (bist_mode),
    .prog_ce      (bist_program_ce),
    .prog_we      (bist_program_we),
    .prog_addr    (bist_program_address),
    .prog_wdata   (bist_program_wdata),
    .prog_rdata   (program_stored_word),
    .lane0_ce     (bist_lane0_ce),
    .lane0_we     (bist_lane0_we),
    .lane0_addr   (bist_lane0_address),
    .lane0_wdata  (bist_lane0_wdata),
    .lane0_rdata  (bist_lane0_rdata),
    .lane1_ce     (bist_lane1_ce),
    .lane1_we     (bist_lane1_we),
    .lane1_addr   (bist_lane1_address),
    .lane1_wdata  (bist_lane1_wdata),
    .lane1_rdata  (bist_lane1_rdata)
  );

  logic        fetch_request;
  logic [5:0]  fetch_address;
  logic        fetch_valid;
  logic [26:0] fetch_instruction;
  logic        store_ce;
  logic        store_we;
  logic [5:0]  store_address;
  logic [27:0] store_wdata;
  logic [27:0] store_rdata;

  program_arbiter u_prog_arb (
    .clk               (clk_core),
    .reset             (core_reset),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_program_ce),
    .bist_we           (bist_program_we),
    .bist_address      (bist_program_address),
    .bist_wdata        (bist_program_wdata),
    .stored_word       (program_stored_word),
    .fetch_request     (fetch_request),
    .fetch_address     (fetch_address),
    .fetch_valid       (fetch_valid),
    .fetch_instruction (fetch_instruction),
    .program_request   (program_request),
    .program_write     (program_write),
    .program_address   (program_address),
    .program_wdata     (program_wdata),
    .program_ack       (program_ack),
    .program_rdata     (program_rdata),
    .macro_ce          (store_ce),
    .macro_we          (store_we),
    .macro_address     (store_address),
    .macro_wdata       (store_wdata),
    .macro_rdata       (store_rdata)
  );

  sram_64x28 u_prog (
    .clk   (clk_core),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_address),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [1:0]  run_lane_enable;
  logic [31:0] run_seed;
  logic [15:0] run_read_timeout;
  logic [15:0] run_tsv_threshold;
  logic        drain_active;
  logic        run_finish;
  logic        run_ok;
  logic [1:0]  tag_push;
  logic [31:0] tag_data0;
  logic [31:0] tag_data1;
  logic [2:0]  column_op;
  logic [27:0] column_address;
  logic        column_polarity;
  logic [2:0]  column_code;
  logic [9:0]  row_slot;

  march_sequencer u_seq (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .cfg_lane_enable        (cfg_lane_enable),
    .cfg_address_low        (cfg_address_low),
    .cfg_address_high       (cfg_address_high),
    .cfg_seed               (cfg_seed),
    .cfg_t_rcd              (cfg_t_rcd),
    .cfg_t_rp               (cfg_t_rp),
    .cfg_t_ras              (cfg_t_ras),
    .cfg_t_wr               (cfg_t_wr),
    .cfg_t_rtw              (cfg_t_rtw),
    .cfg_t_wtr              (cfg_t_wtr),
    .cfg_t_rrd              (cfg_t_rrd),
    .cfg_refresh_interval   (cfg_refresh_interval),
    .cfg_t_rfc              (cfg_t_rfc),
    .cfg_t_rrefd            (cfg_t_rrefd),
    .cfg_read_timeout       (cfg_read_timeout),
    .cfg_drain_cycles       (cfg_drain_cycles),
    .cfg_tsv_threshold      (cfg_tsv_threshold),
    .cfg_program_start      (cfg_program_start),
    .start_request          (start_request),
    .abort_request          (abort_request),
    .busy                   (busy),
    .status_selftest        (status_selftest),
    .status_run             (status_run),
    .status_drain           (status_drain),
    .status_done            (status_done),
    .status_bad_instruction (status_bad_instruction),
    .status_aborted         (status_aborted),
    .status_rebuild         (status_rebuild),
    .status_bad_refresh     (status_bad_refresh),
    .selftest_start         (selftest_start),
    .selftest_done          (selftest_done),
    .selftest_fail          (|selftest_result),
    .fetch_request          (fetch_request),
    .fetch_address          (fetch_address),
    .fetch_valid            (fetch_valid),
    .fetch_instruction      (fetch_instruction),
    .run_lane_enable        (run_lane_enable),
    .run_seed               (run_seed),
    .run_read_timeout       (run_read_timeout),
    .run_tsv_threshold      (run_tsv_threshold),
    .drain_active           (drain_active),
    .run_start              (run_start),
    .run_finish             (run_finish),
    .run_ok                 (run_ok),
    .tag_push               (tag_push),
    .tag_data0              (tag_data0),
    .tag_data1              (tag_data1),
    .tag_stop               (tag_stop),
    .tags_empty             (tags_empty),
    .read_lost              (read_lost),
    .lane_done              (lane_done),
    .map_busy               (map_busy),
    .column_op              (column_op),
    .column_address         (column_address),
    .column_polarity        (column_polarity),
    .column_code            (column_code),
    .row_slot               (row_slot)
  );

  // ==========================================================================
  // Write lanes
  // ==========================================================================

  write_lane u_wlane0 (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .lane_enable     (run_lane_enable[0]),
    .seed            (run_seed),
    .column_op       (column_op),
    .column_address  (column_address),
    .column_polarity (column_polarity),
    .column_code     (column_code),
    .row_slot        (row_slot),
    .wr_data         (wr0_data),
    .wr_cmd          (wr0_cmd),
    .wclk            (wclk0)
  );

  write_lane u_wlane1 (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .lane_enable     (run_lane_enable[1]),
    .seed            (run_seed),
    .column_op       (column_op),
    .column_address  (column_address),
    .column_polarity (column_polarity),
    .column_code     (column_code),
    .row_slot        (row_slot),
    .wr_data         (wr1_data),
    .wr_cmd          (wr1_cmd),
    .wclk            (wclk1)
  );

  // ==========================================================================
  // Read lanes
  // ==========================================================================

  // Fuse streamer access to the repair maps
  logic        fuse_lane0_request;
  logic        fuse_lane1_request;
  logic        fuse_map_write;
  logic [7:0]  fuse_map_index;
  logic [15:0] fuse_map_row;
  logic        fuse_lane0_ack;
  logic        fuse_lane1_ack;
  logic [30:0] fuse_lane0_entry;
  logic [30:0] fuse_lane1_entry;
  logic        fuse_lane0_pause;
  logic        fuse_lane1_pause;

  read_lane #(
    .LANE          (0),
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH)
  ) u_rlane0 (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .rst_core_n        (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rclk              (rclk0),
    .rd_valid          (rd0_valid),
    .rd_data           (rd0_data),
    .lane_enable       (run_lane_enable[0]),
    .seed              (run_seed),
    .read_timeout      (run_read_timeout),
    .tsv_threshold     (run_tsv_threshold),
    .drain_active      (drain_active),
    .run_start         (run_start),
    .tag_push          (tag_push[0]),
    .tag_data          (tag_data0),
    .tag_stop          (tag_stop[0]),
    .tags_empty        (tags_empty[0]),
    .read_lost         (read_lost[0]),
    .run_finish        (run_finish),
    .run_ok            (run_ok),
    .lane_done         (lane_done[0]),
    .clear_maps        (clear_maps),
    .clear_counts      (clear_counts),
    .map_busy          (map_busy[0]),
    .log_full          (log_full[0]),
    .spare_exhausted   (spare_exhausted[0]),
    .repair_incomplete (repair_incomplete[0]),
    .tsv_flag          (tsv_flag[0]),
    .discarded         (discarded[0]),
    .reg_req           (lane_request[0]),
    .reg_addr          (lane_address),
    .reg_ack           (lane_ack[0]),
    .reg_rdata         (lane_rdata0),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_lane0_ce),
    .bist_we           (bist_lane0_we),
    .bist_addr         (bist_lane0_address),
    .bist_wdata        (bist_lane0_wdata),
    .bist_rdata        (bist_lane0_rdata),
    .fuse_req          (fuse_lane0_request),
    .fuse_write        (fuse_map_write),
    .fuse_index        (fuse_map_index),
    .fuse_row          (fuse_map_row),
    .fuse_ack          (fuse_lane0_ack),
    .fuse_entry        (fuse_lane0_entry),
    .fuse_pause        (fuse_lane0_pause),
    .fuse_paused       (fuse_paused)
  );

  read_lane #(
    .LANE          (1),
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH)
  ) u_rlane1 (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .rst_core_n        (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rclk              (rclk1),
    .rd_valid          (rd1_valid),
    .rd_data           (rd1_data),
    .lane_enable       (run_lane_enable[1]),
    .seed              (run_seed),
    .read_timeout      (run_read_timeout),
    .tsv_threshold     (run_tsv_threshold),
    .drain_active      (drain_active),
    .run_start         (run_start),
    .tag_push          (tag_push[1]),
    .tag_data          (tag_data1),
    .tag_stop          (tag_stop[1]),
    .tags_empty        (tags_empty[1]),
    .read_lost         (read_lost[1]),
    .run_finish        (run_finish),
    .run_ok            (run_ok),
    .lane_done         (lane_done[1]),
    .clear_maps        (clear_maps),
    .clear_counts      (clear_counts),
    .map_busy          (map_busy[1]),
    .log_full          (log_full[1]),
    .spare_exhausted   (spare_exhausted[1]),
    .repair_incomplete (repair_incomplete[1]),
    .tsv_flag          (tsv_flag[1]),
    .discarded         (discarded[1]),
    .reg_req           (lane_request[1]),
    .reg_addr          (lane_address),
    .reg_ack           (lane_ack[1]),
    .reg_rdata         (lane_rdata1),
    .bist_mode         (bist_mode),
    .bist_ce           (bist_lane1_ce),
    .bist_we           (bist_lane1_we),
    .bist_addr         (bist_lane1_address),
    .bist_wdata        (bist_lane1_wdata),
    .bist_rdata        (bist_lane1_rdata),
    .fuse_req          (fuse_lane1_request),
    .fuse_write        (fuse_map_write),
    .fuse_index        (fuse_map_index),
    .fuse_row          (fuse_map_row),
    .fuse_ack          (fuse_lane1_ack),
    .fuse_entry        (fuse_lane1_entry),
    .fuse_pause        (fuse_lane1_pause),
    .fuse_paused       (fuse_paused)
  );

  // ==========================================================================
  // Repair stream
  // ==========================================================================

  fuse_streamer u_fuse (
    .clk            (clk_core),
    .reset          (core_reset),
    .reset_early    (core_reset_early),
    .enable         (fuse_enable),
    .selftest_pause (selftest_fuse_pause),
    .lane0_pause    (fuse_lane0_pause),
    .lane1_pause    (fuse_lane1_pause),
    .paused         (fuse_paused),
    .lane0_map_busy (map_busy[0]),
    .lane1_map_busy (map_busy[1]),
    .lane0_req      (fuse_lane0_request),
    .lane1_req      (fuse_lane1_request),
    .map_write      (fuse_map_write),
    .map_index      (fuse_map_index),
    .map_row        (fuse_map_row),
    .lane0_ack      (fuse_lane0_ack),
    .lane0_entry    (fuse_lane0_entry),
    .lane1_ack      (fuse_lane1_ack),
    .lane1_entry    (fuse_lane1_entry),
    .fuse_valid     (fuse_valid),
    .fuse_data      (fuse_data),
    .fuse_ready     (fuse_ready)
  );

endmodule
