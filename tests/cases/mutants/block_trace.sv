// ============================================================================
// block_trace.sv
// One software and PHY driving the joined blocks
// ============================================================================

module block_trace #(
  parameter int MUTANT = 30
) (
  input  logic clk
);

  localparam int PCLK_HALF    = 6;
  localparam int RESET_CYCLES = 120;
  localparam int READ_LATENCY = 8;

  // Register addresses
  localparam logic [15:0] CONTROL    = 16'h0004;
  localparam logic [15:0] STATUS     = 16'h000C;
  localparam logic [15:0] RUN_CONFIG = 16'h0020;
  localparam logic [15:0] ADDR_HI    = 16'h0028;
  localparam logic [15:0] PROGRAM    = 16'h0400;

  // --------------------------------------------------------------------------
  // Software steps
  // --------------------------------------------------------------------------

  // The waits poll STATUS: busy clear, done with busy clear, or selftest set.
  typedef enum logic [2:0] {
    WAIT_IDLE,
    WAIT_DONE,
    WAIT_SELFTEST,
    WRITE,
    READ,
    STOP
  } action_t;

  typedef struct packed {
    action_t     action;
    logic [15:0] address;
    logic [31:0] data;
  } step_t;

  // Mutant 30: one failing read of every pin of lane 0, then PIN_COUNT_0_32.
  // Mutant 21: four failing reads, a read of LOG_0[3], and a read of LOG_0[1]
  // while the next start marches the log macros.
  function automatic step_t step_of(logic [3:0] step);
    case (step)
      4'd0:    return '{WAIT_IDLE, STATUS, 32'd0};
      4'd1:    return '{WRITE, ADDR_HI, (MUTANT == 21) ? 32'd3 : 32'd0};
      4'd2:    return '{WRITE, RUN_CONFIG, 32'd1};
      4'd3:    return '{WRITE, PROGRAM, 32'h0100_0000};
      4'd4:    return '{WRITE, PROGRAM + 16'd4, 32'd0};
      4'd5:    return '{WRITE, CONTROL, 32'd1};
      4'd6:    return '{WAIT_DONE, STATUS, 32'd0};
      4'd7:    return '{READ, (MUTANT == 21) ? 16'h101C : 16'h0280, 32'd0};
      4'd8:    return (MUTANT == 21) ? '{WRITE, CONTROL, 32'd1} : '{STOP, STATUS, 32'd0};
      4'd9:    return '{WAIT_SELFTEST, STATUS, 32'd0};
      4'd10:   return '{READ, 16'h100C, 32'd0};
      default: return '{STOP, STATUS, 32'd0};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Both blocks
  // --------------------------------------------------------------------------

  logic         pclk;
  logic         rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [23:0]  wr0_cmd;
  logic         rd0_valid;
  logic [143:0] rd0_data;
  logic [11:0]  same;

  block_miter u_blocks (
    .in_clk_core      (clk),
    .in_rst_core_n    (rst_n),
    .in_pclk          (pclk),
    .in_presetn       (rst_n),
    .in_apb_psel      (apb_psel),
    .in_apb_penable   (apb_penable),
    .in_apb_pwrite    (apb_pwrite),
    .in_apb_paddr     (apb_paddr),
    .in_apb_pwdata    (apb_pwdata),
    .in_fuse_ready    (1'b1),
    .in_rclk0         (clk),
    .in_rd0_valid     (rd0_valid),
    .in_rd0_data      (rd0_data),
    .in_rclk1         (clk),
    .in_rd1_valid     (1'b0),
    .in_rd1_data      (144'd0),
    .in_scan_en       (1'b0),
    .in_test_mode     (1'b0),
    .in_scan_in       (8'd0),
    .gold_apb_prdata  (apb_prdata),
    .gold_apb_pready  (apb_pready),
    .gold_apb_pslverr (apb_pslverr),
    .gold_wr0_cmd     (wr0_cmd),
    .cmp_apb_prdata   (same[0]),
    .cmp_apb_pready   (same[1]),
    .cmp_apb_pslverr  (same[2]),
    .cmp_fuse_valid   (same[3]),
    .cmp_fuse_data    (same[4]),
    .cmp_wr0_data     (same[5]),
    .cmp_wr0_cmd      (same[6]),
    .cmp_wclk0        (same[7]),
    .cmp_wr1_data     (same[8]),
    .cmp_wr1_cmd      (same[9]),
    .cmp_wclk1        (same[10]),
    .cmp_scan_out     (same[11])
  );

  // --------------------------------------------------------------------------
  // APB clock and reset
  // --------------------------------------------------------------------------

  // pclk is divided from clk_core to a period of 12 cycles (10.7 ns)
  logic [2:0] pclk_count;

  always_ff @(posedge clk) begin
    if (pclk_count == 3'(PCLK_HALF - 1)) begin
      pclk_count <= '0;
      pclk       <= ~pclk;
    end else begin
      pclk_count <= pclk_count + 3'd1;
    end
  end

  logic [15:0] cycle;

  always_ff @(posedge clk) begin
    if (cycle != 16'hFFFF) begin
      cycle <= cycle + 16'd1;
    end
  end

  assign rst_n = (cycle >= 16'(RESET_CYCLES));

  // --------------------------------------------------------------------------
  // PHY, every read returns all ones
  // --------------------------------------------------------------------------

  logic [READ_LATENCY-1:0] read_pipe;
  logic                    read_issued;

  assign read_issued = (wr0_cmd[12:10] == 3'b001) | (wr0_cmd[12:10] == 3'b101);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], read_issued};
    end
  end

  assign rd0_valid = read_pipe[READ_LATENCY-1];
  assign rd0_data  = rd0_valid ? {144{1'b1}} : 144'd0;

  // --------------------------------------------------------------------------
  // Software
  // --------------------------------------------------------------------------

  logic [3:0] step;
  step_t      current;
  logic       advance;

  assign current    = step_of(step);
  assign apb_pwrite = (current.action == WRITE) & apb_psel;
  assign apb_paddr  = apb_psel ? current.address : 16'd0;
  assign apb_pwdata = apb_pwrite ? current.data : 32'd0;

  always_comb begin
    case (current.action)
      WAIT_IDLE:     advance = ~apb_prdata[0];
      WAIT_DONE:     advance = apb_prdata[4] & ~apb_prdata[0];
      WAIT_SELFTEST: advance = apb_prdata[1];
      default:       advance = 1'b1;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      step        <= '0;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end else if (!apb_psel) begin
      if (current.action != STOP) begin
        apb_psel <= 1'b1;
      end
    end else if (!apb_penable) begin
      apb_penable <= 1'b1;
    end else if (apb_pready) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      if (!apb_pslverr && advance) begin
        step <= step + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output comparison
  // --------------------------------------------------------------------------

  always_comb begin
    apb_prdata_same:  assert (same[0]);
    apb_pready_same:  assert (same[1]);
    apb_pslverr_same: assert (same[2]);
    fuse_valid_same:  assert (same[3]);
    fuse_data_same:   assert (same[4]);
    wr0_data_same:    assert (same[5]);
    wr0_cmd_same:     assert (same[6]);
    wclk0_same:       assert (same[7]);
    wr1_data_same:    assert (same[8]);
    wr1_cmd_same:     assert (same[9]);
    wclk1_same:       assert (same[10]);
    scan_out_same:    assert (same[11]);
  end

endmodule
