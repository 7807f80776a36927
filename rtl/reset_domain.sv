// ============================================================================
// reset_domain.sv
// Reset synchronizer followed by a two-flop reset pipeline
// ============================================================================

module reset_domain (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic reset_early,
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

  // reset_early leads reset by one edge, for logic that must finish a
  // handshake before the reset reaches the rest of the domain. It has no
  // bypass, so in test mode it is an ordinary scan flop.
  assign reset_early = pipe_first;
  assign reset       = test_mode ? ~rst_n_in : pipe_second;

endmodule
