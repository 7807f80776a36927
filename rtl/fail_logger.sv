// ============================================================================
// fail_logger.sv
// Fail records into two interleaved log macros
// ============================================================================

module fail_logger (
  input  logic         clk,
  input  logic         reset,

  // record register of the checker
  input  logic         record_log,
  input  logic [8:0]   record_number,
  input  logic [63:0]  record,

  // record reads for the register window
  input  logic         read_req,
  input  logic [8:0]   read_number,
  output logic         read_ack,
  output logic [63:0]  read_data,

  // self-test access, macro 0 even and 1 odd
  input  logic         bist_mode,
  input  logic [1:0]   bist_ce,
  input  logic [1:0]   bist_we,
  input  logic [15:0]  bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] bist_rdata
);

  logic        read_pending;
  logic        read_grant;
  logic [1:0]  read_stage;
  logic        record_odd;
  logic        read_odd;
  logic [1:0]  record_write;
  logic [1:0]  read_enable;
  logic [1:0]  macro_ce;
  logic [1:0]  macro_we;
  logic [7:0]  macro_addr [2];
  logic [63:0] macro_wdata [2];
  logic [63:0] macro_rdata [2];
  logic [63:0] rdata_hold [2];

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // The record writer owns a macro in the cycles it writes it. Records
  // alternate between the macros, so a read waits at most one cycle. During
  // the self-test a read is answered without a macro access, with whatever
  // the read register holds.
  assign record_odd   = record_number[0];
  assign read_odd     = read_number[0];
  assign record_write = {record_log & record_odd, record_log & ~record_odd};
  assign read_grant   = read_pending & (bist_mode | ~record_write[read_odd]);
  assign read_enable  = {read_grant & ~bist_mode & read_odd, read_grant & ~bist_mode & ~read_odd};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else if (read_req) begin
      read_pending <= 1'b1;
    end else if (read_grant) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], read_grant};
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_pins
    assign macro_ce[m]    = bist_mode ? bist_ce[m] : (record_write[m] | read_enable[m]);
    assign macro_we[m]    = bist_mode ? bist_we[m] : record_write[m];
    assign macro_addr[m]  = bist_mode ? bist_addr[8*m +: 8] :
                            (record_write[m] ? record_number[8:1] : read_number[8:1]);
    assign macro_wdata[m] = bist_mode ? bist_wdata[64*m +: 64] : record;
  end

  sram_256x64 u_log_even (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  sram_256x64 u_log_odd (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rdata_hold[0] <= macro_rdata[0];
    rdata_hold[1] <= macro_rdata[1];
  end

  assign read_ack   = read_stage[1];
  assign read_data  = read_odd ? rdata_hold[1] : rdata_hold[0];
  assign bist_rdata = {rdata_hold[1], rdata_hold[0]};

endmodule
