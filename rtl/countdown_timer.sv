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
  input  logic [WIDTH-1:0] load_value,
  input  logic             extend,
  input  logic [WIDTH-1:0] extend_value,
  output logic             expired
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_held;
  logic             expired_held;
  logic             stretch;

  // A load in cycle t with value N makes expired true from cycle t + N on.
  // An extend restarts the timer only when it would then expire later.
  // The next state without a load is formed first, because the load comes
  // late in the cycle and should only pick at the end.
  assign stretch = extend & (extend_value >= count);

  always_comb begin
    if (stretch) begin
      count_held   = extend_value;
      expired_held = (extend_value <= WIDTH'(1));
    end else if (count != '0) begin
      count_held   = count - WIDTH'(1);
      expired_held = (count <= WIDTH'(2));
    end else begin
      count_held   = '0;
      expired_held = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count   <= '0;
      expired <= 1'b1;
    end else if (load) begin
      count   <= load_value;
      expired <= (load_value <= WIDTH'(1));
    end else begin
      count   <= count_held;
      expired <= expired_held;
    end
  end

endmodule
