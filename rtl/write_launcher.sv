// ============================================================================
// write_launcher.sv
// Write lane output flops and forwarded write clock
// ============================================================================

module write_launcher (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         data_load,
  input  logic [143:0] data_next,
  input  logic [23:0]  command_next,
  output logic [143:0] wr_data,
  output logic [23:0]  wr_cmd,
  output logic         wclk
);

  // --------------------------------------------------------------------------
  // Launch flops
  // --------------------------------------------------------------------------

  // These drive the pins directly, so nothing may be placed after them.
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_data <= '0;
      wr_cmd  <= '0;
    end else begin
      wr_cmd <= command_next;
      if (data_load) begin
        wr_data <= data_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------

  // The forwarding cell is a clock gate so that wclk shares the launch
  // flops' clock path up to the gate. The PHY needs wclk through every
  // reset, so the enable flop has no reset and holds 1 from the first edge.
  // A flop rather than a tied-off pin keeps the gate's clock arc live in
  // timing analysis.
  logic wclk_enable;

  always_ff @(posedge clk) begin
    wclk_enable <= 1'b1;
  end

  clock_gate u_wclk_gate (
    .clk     (clk),
    .enable  (wclk_enable),
    .scan_en (scan_en),
    .gclk    (wclk)
  );

endmodule
