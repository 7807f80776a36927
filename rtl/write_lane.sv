// ============================================================================
// write_lane.sv
// Write data and command word of one pseudo-channel
// ============================================================================

module write_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // run settings
  input  logic         lane_enable,
  input  logic [31:0]  seed,

  // command from the sequencer
  input  logic [2:0]   column_op,
  input  logic [27:0]  column_address,
  input  logic         column_polarity,
  input  logic [2:0]   column_code,
  input  logic [9:0]   row_slot,

  // lane pins
  output logic [143:0] wr_data,
  output logic [23:0]  wr_cmd,
  output logic         wclk
);

  // --------------------------------------------------------------------------
  // Lane input stage
  // --------------------------------------------------------------------------

  // One register stage at the lane, so that the run across the block from
  // the sequencer and the background logic fall in different cycles. A
  // disabled lane sends NOPs in both slots.
  logic [2:0]  op;
  logic [27:0] address;
  logic        polarity;
  logic [2:0]  code;
  logic [9:0]  row;

  always_ff @(posedge clk) begin
    if (reset) begin
      op       <= '0;
      address  <= '0;
      polarity <= 1'b0;
      code     <= '0;
      row      <= '0;
    end else begin
      op  <= lane_enable ? column_op : 3'b000;
      row <= lane_enable ? row_slot : 10'd0;
      if (column_op != 3'b000) begin
        address  <= column_address;
        polarity <= column_polarity;
        code     <= column_code;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data and command word
  // --------------------------------------------------------------------------

  logic [143:0] background;
  logic [12:0]  column_fields;
  logic [23:0]  command;
  logic         write;

  background_generator u_background (
    .address    (address),
    .code       (code),
    .polarity   (polarity),
    .seed       (seed),
    .background (background)
  );

  // A NOP column slot is all zero, parity included.
  assign column_fields = (op == 3'b000) ? 13'd0 : {op, address[25:22], address[5:0]};
  assign command       = {row, ^column_fields, column_fields};
  assign write         = op[1];

  // --------------------------------------------------------------------------
  // Word stage
  // --------------------------------------------------------------------------

  // The LFSR background takes most of a cycle at the slow corner, so the
  // word and its command are registered once more before the launch flops.
  // The word register needs no reset: the launcher loads it only behind a
  // write, and word_write is reset.
  logic [143:0] word;
  logic [23:0]  word_command;
  logic         word_write;

  always_ff @(posedge clk) begin
    if (write) begin
      word <= background;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_command <= '0;
      word_write   <= 1'b0;
    end else begin
      word_command <= command;
      word_write   <= write;
    end
  end

  write_launcher u_launch (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .data_load    (word_write),
    .data_next    (word),
    .command_next (word_command),
    .wr_data      (wr_data),
    .wr_cmd       (wr_cmd),
    .wclk         (wclk)
  );

endmodule
