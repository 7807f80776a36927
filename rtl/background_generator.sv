// ============================================================================
// background_generator.sv
// Test data background from address, code and seed
// ============================================================================

module background_generator (
  input  logic [27:0]  address,
  input  logic [2:0]   code,
  input  logic         polarity,
  input  logic [31:0]  seed,
  output logic [143:0] background
);

  // --------------------------------------------------------------------------
  // Constant patterns and LFSR advance matrices
  // --------------------------------------------------------------------------

  // Bit i of a word is beat i / 36 and pin i % 36.
  function automatic logic [143:0] pin_stripe_mask();
    logic [143:0] mask;
    for (int i = 0; i < 144; i++) begin
      mask[i] = 1'((i % 36) % 2);
    end
    return mask;
  endfunction

  function automatic logic [143:0] checker_mask();
    logic [143:0] mask;
    for (int i = 0; i < 144; i++) begin
      mask[i] = 1'((i % 36) % 2) ^ 1'((i / 36) % 2);
    end
    return mask;
  endfunction

  // Row i holds the seed bits whose XOR gives bit i after the given number
  // of steps of x -> {x[30:0], x[31]^x[21]^x[1]^x[0]}.
  function automatic logic [31:0][31:0] advance_matrix(input int steps);
    logic [31:0][31:0] rows;
    logic [31:0][31:0] next_rows;
    for (int i = 0; i < 32; i++) begin
      rows[i] = 32'd1 << i;
    end
    for (int s = 0; s < steps; s++) begin
      next_rows[0] = rows[31] ^ rows[21] ^ rows[1] ^ rows[0];
      for (int i = 1; i < 32; i++) begin
        next_rows[i] = rows[i-1];
      end
      rows = next_rows;
    end
    return rows;
  endfunction

  localparam logic [143:0]      PIN_STRIPES = pin_stripe_mask();
  localparam logic [143:0]      CHECKER     = checker_mask();
  localparam logic [31:0][31:0] ADVANCE_1   = advance_matrix(32);
  localparam logic [31:0][31:0] ADVANCE_2   = advance_matrix(64);
  localparam logic [31:0][31:0] ADVANCE_3   = advance_matrix(96);
  localparam logic [31:0][31:0] ADVANCE_4   = advance_matrix(128);

  // --------------------------------------------------------------------------
  // LFSR word
  // --------------------------------------------------------------------------

  // Each 32-bit slice is taken straight from the start state, so no slice
  // waits on the one before it.
  logic [31:0] state_0;
  logic [31:0] state_1;
  logic [31:0] state_2;
  logic [31:0] state_3;
  logic [15:0] state_4;

  assign state_0 = seed ^ {address[3:0], address[27:0]};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_1[i] = ^(ADVANCE_1[i] & state_0);
      state_2[i] = ^(ADVANCE_2[i] & state_0);
      state_3[i] = ^(ADVANCE_3[i] & state_0);
    end
    for (int i = 0; i < 16; i++) begin
      state_4[i] = ^(ADVANCE_4[i] & state_0);
    end
  end

  // --------------------------------------------------------------------------
  // Pattern select and polarity
  // --------------------------------------------------------------------------

  logic         row_even_odd;
  logic         column_even_odd;
  logic [143:0] pattern;

  assign row_even_odd    = address[6];
  assign column_even_odd = address[0];

  always_comb begin
    case (code)
      3'd1:    pattern = CHECKER ^ {144{row_even_odd ^ column_even_odd}};
      3'd2:    pattern = {144{row_even_odd}};
      3'd3:    pattern = PIN_STRIPES;
      3'd4:    pattern = {state_4, state_3, state_2, state_1, state_0};
      default: pattern = '0;
    endcase
  end

  assign background = pattern ^ {144{polarity}};

endmodule
