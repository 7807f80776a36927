// ============================================================================
// read_capture.sv
// Capture flops for the PHY read port
// ============================================================================

module read_capture (
  input  logic         rclk,
  input  logic         rd_valid,
  input  logic [143:0] rd_data,
  output logic         valid,
  output logic [143:0] data
);

  // No reset and no logic in front, so each input sees one flop pin only and
  // its hold fix stays a plain delay in the input path.
  always_ff @(posedge rclk) begin
    valid <= rd_valid;
    data  <= rd_data;
  end

endmodule
