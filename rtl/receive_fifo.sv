// ============================================================================
// receive_fifo.sv
// Mesochronous FIFO from the read clock into clk_core
// ============================================================================

module receive_fifo #(
  parameter int DEPTH = 6
) (
  // write side, read clock
  input  logic         rclk,
  input  logic         rclk_reset,
  input  logic         write_valid,
  input  logic [143:0] write_data,

  // read side, clk_core
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  output logic         read_valid,
  output logic [143:0] word
);

  // DEPTH is 4, 6 or 8, since only an even depth has a Johnson code.
  localparam int POINTER_BITS = DEPTH / 2;

  function automatic logic [POINTER_BITS-1:0] johnson_next(logic [POINTER_BITS-1:0] pointer);
    return {pointer[POINTER_BITS-2:0], ~pointer[POINTER_BITS-1]};
  endfunction

  function automatic logic [DEPTH-1:0] johnson_decode(logic [POINTER_BITS-1:0] pointer);
    logic [DEPTH-1:0] select;
    select[0]            = ~pointer[POINTER_BITS-1] & ~pointer[0];
    select[POINTER_BITS] =  pointer[POINTER_BITS-1] &  pointer[0];
    for (int k = 1; k < POINTER_BITS; k++) begin
      select[k]                = pointer[k-1] & ~pointer[k];
      select[POINTER_BITS + k] = ~pointer[k-1] & pointer[k];
    end
    return select;
  endfunction

  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        write_select;
  logic [143:0]            entry_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_sync;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [143:0]            read_mux;
  logic                    word_clk;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  always_ff @(posedge rclk) begin
    if (rclk_reset) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= johnson_next(write_pointer);
    end
  end

  assign write_select = johnson_decode(write_pointer);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [143:0] data;

    clock_gate u_gate (
      .clk     (rclk),
      .enable  (write_valid & ~rclk_reset & write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry_data[i] = data;
  end

  // --------------------------------------------------------------------------
  // Pointer crossing
  // --------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (POINTER_BITS)
  ) u_pointer_sync (
    .clk (clk),
    .d   (write_pointer),
    .q   (write_pointer_sync)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // The FIFO is read in every cycle in which it holds a word, and a word is
  // read only after the synchronized pointer has passed its entry.
  assign read_valid  = (read_pointer != write_pointer_sync);
  assign read_select = johnson_decode(read_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (read_valid) begin
      read_pointer <= johnson_next(read_pointer);
    end
  end

  always_comb begin
    read_mux = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_mux = read_mux | (entry_data[i] & {144{read_select[i]}});
    end
  end

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_mux;
  end

endmodule
