// ============================================================================
// mutant_30_trace.sv
// Release and mutant blocks driven by one software and PHY
// ============================================================================

module mutant_30_trace (
  input  logic clk
);

  localparam int PCLK_HALF    = 6;
  localparam int RESET_CYCLES = 120;
  localparam int READ_LATENCY = 8;

  // Register addresses
  localparam logic [15:0] STATUS      = 16'h000C;
  localparam logic [15:0] CONTROL     = 16'h0004;
  localparam logic [15:0] RUN_CONFIG  = 16'h0020;
  localparam logic [15:0] ADDR_HI     = 16'h0028;
  localparam logic [15:0] PROGRAM     = 16'h0400;
  localparam logic [15:0] PIN_COUNT32 = 16'h0280;

  // Block ports, as seen from the software and the PHY
  logic         pclk;
  logic         rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         rd0_valid;
  logic [143:0] rd0_data;

  // Outputs of both blocks
  logic [31:0]  release_prdata,  mutant_prdata;
  logic         release_pready,  mutant_pready;
  logic         release_pslverr, mutant_pslverr;
  logic         release_fuse_valid, mutant_fuse_valid;
  logic [31:0]  release_fuse_data,  mutant_fuse_data;
  logic [143:0] release_wr0_data, mutant_wr0_data;
  logic [23:0]  release_wr0_cmd,  mutant_wr0_cmd;
  logic         release_wclk0,    mutant_wclk0;
  logic [143:0] release_wr1_data, mutant_wr1_data;
  logic [23:0]  release_wr1_cmd,  mutant_wr1_cmd;
  logic         release_wclk1,    mutant_wclk1;
  logic [7:0]   release_scan_out, mutant_scan_out;

  // --------------------------------------------------------------------------
  // Both blocks
  // --------------------------------------------------------------------------

  release_block u_release (
    .clk_core    (clk),
    .rst_core_n  (rst_n),
    .pclk        (pclk),
    .presetn     (rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (release_prdata),
    .apb_pready  (release_pready),
    .apb_pslverr (release_pslverr),
    .fuse_valid  (release_fuse_valid),
    .fuse_data   (release_fuse_data),
    .fuse_ready  (1'b1),
    .wr0_data    (release_wr0_data),
    .wr0_cmd     (release_wr0_cmd),
    .wclk0       (release_wclk0),
    .wr1_data    (release_wr1_data),
    .wr1_cmd     (release_wr1_cmd),
    .wclk1       (release_wclk1),
    .rclk0       (clk),
    .rd0_valid   (rd0_valid),
    .rd0_data    (rd0_data),
    .rclk1       (clk),
    .rd1_valid   (1'b0),
    .rd1_data    (144'd0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (release_scan_out)
  );

  mutant_block u_mutant (
    .clk_core    (clk),
    .rst_core_n  (rst_n),
    .pclk        (pclk),
    .presetn     (rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (mutant_prdata),
    .apb_pready  (mutant_pready),
    .apb_pslverr (mutant_pslverr),
    .fuse_valid  (mutant_fuse_valid),
    .fuse_data   (mutant_fuse_data),
    .fuse_ready  (1'b1),
    .wr0_data    (mutant_wr0_data),
    .wr0_cmd     (mutant_wr0_cmd),
    .wclk0       (mutant_wclk0),
    .wr1_data    (mutant_wr1_data),
    .wr1_cmd     (mutant_wr1_cmd),
    .wclk1       (mutant_wclk1),
    .rclk0       (clk),
    .rd0_valid   (rd0_valid),
    .rd0_data    (rd0_data),
    .rclk1       (clk),
    .rd1_valid   (1'b0),
    .rd1_data    (144'd0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (mutant_scan_out)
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

  assign read_issued = (release_wr0_cmd[12:10] == 3'b001) | (release_wr0_cmd[12:10] == 3'b101);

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

  // Steps: wait for idle, set the box to one address, lane 0 alone, a
  // program of one read element, start, wait for done, read the count.
  logic [3:0]  step;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;

  always_comb begin
    write   = 1'b0;
    address = STATUS;
    wdata   = 32'd0;
    case (step)
      4'd1: begin write = 1'b1; address = ADDR_HI;              wdata = 32'd0;         end
      4'd2: begin write = 1'b1; address = RUN_CONFIG;           wdata = 32'd1;         end
      4'd3: begin write = 1'b1; address = PROGRAM;              wdata = 32'h0100_0000; end
      4'd4: begin write = 1'b1; address = PROGRAM + 16'd4;      wdata = 32'd0;         end
      4'd5: begin write = 1'b1; address = CONTROL;              wdata = 32'd1;         end
      4'd7: begin address = PIN_COUNT32;                                               end
      default: ;
    endcase
  end

  assign apb_pwrite = write & apb_psel;
  assign apb_paddr  = apb_psel ? address : 16'd0;
  assign apb_pwdata = apb_pwrite ? wdata : 32'd0;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      step        <= '0;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end else if (!apb_psel) begin
      if (step != 4'd8) begin
        apb_psel <= 1'b1;
      end
    end else if (!apb_penable) begin
      apb_penable <= 1'b1;
    end else if (release_pready) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      case (step)
        4'd0: if (!release_pslverr && !release_prdata[0]) step <= 4'd1;
        4'd6: if (!release_pslverr && release_prdata[4] && !release_prdata[0]) step <= 4'd7;
        default: if (!release_pslverr) step <= step + 4'd1;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Output comparison
  // --------------------------------------------------------------------------

  always_comb begin
    apb_prdata_same:  assert (release_prdata == mutant_prdata);
    apb_pready_same:  assert (release_pready == mutant_pready);
    apb_pslverr_same: assert (release_pslverr == mutant_pslverr);
    fuse_valid_same:  assert (release_fuse_valid == mutant_fuse_valid);
    fuse_data_same:   assert (release_fuse_data == mutant_fuse_data);
    wr0_data_same:    assert (release_wr0_data == mutant_wr0_data);
    wr0_cmd_same:     assert (release_wr0_cmd == mutant_wr0_cmd);
    wclk0_same:       assert (release_wclk0 == mutant_wclk0);
    wr1_data_same:    assert (release_wr1_data == mutant_wr1_data);
    wr1_cmd_same:     assert (release_wr1_cmd == mutant_wr1_cmd);
    wclk1_same:       assert (release_wclk1 == mutant_wclk1);
    scan_out_same:    assert (release_scan_out == mutant_scan_out);
  end

endmodule
