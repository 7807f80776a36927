// ============================================================================
// countdown_timer.sv
// Minimum-spacing timer for command scheduling
// ============================================================================

module countdown_timer #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             load,
  input  logic             extend,
  input  logic [WIDTH-1:0] value,
  output logic             expired
);

  logic [WIDTH-1:0] count;
  logic             restart;

  // A load in cycle t with value N makes expired true from cycle t + N on.
  // An extend restarts the timer only when it would then expire later.

  assign restart = load | (extend & (value >= count));

  always_ff @(posedge clk) begin
    if (reset) begin
      count   <= '0;
      expired <= 1'b1;
    end else if (restart) begin
      count   <= value;
      expired <= (value <= WIDTH'(1));
    end else begin
      if (count != '0) begin
        count <= count - WIDTH'(1);
      end
      expired <= (count <= WIDTH'(2));
    end
  end

endmodule
