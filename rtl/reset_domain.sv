// ============================================================================
// reset_domain.sv
// Reset synchronizer followed by a two-flop reset pipeline
// ============================================================================

module reset_domain (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_async,
  output logic rst_n_sync,
  output logic reset
);

  logic sync_first;
  logic sync_second;
  logic pipe_first;
  logic pipe_second;

  // --------------------------------------------------------------------------
  // Synchronizer, asserted asynchronously
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // --------------------------------------------------------------------------
  // Reset pipeline
  // --------------------------------------------------------------------------

  // Plain flops, so that the synchronous reset asserts on a clock edge and
  // every flop that it feeds can be a scan flop without a reset pin.
  always_ff @(posedge clk) begin
    pipe_first  <= ~sync_second;
    pipe_second <= pipe_first;
  end

  // --------------------------------------------------------------------------
  // Outputs, bypassed in test mode
  // --------------------------------------------------------------------------

  // rst_n_sync has no bypass, so logic that reads it never sees the raw reset
  // through the test mux.
  assign rst_n_async = test_mode ? rst_n_in : sync_second;
  assign rst_n_sync  = sync_second;
  assign reset       = test_mode ? ~rst_n_in : pipe_second;

endmodule
