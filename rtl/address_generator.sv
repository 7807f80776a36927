// ============================================================================
// address_generator.sv
// Row segment sweep over the run address box
// ============================================================================

module address_generator (
  input  logic        clk,
  input  logic        reset,

  // address box of the run
  input  logic [27:0] address_low,
  input  logic [27:0] address_high,

  // element control
  input  logic        element_start,
  input  logic        direction_down,
  input  logic        order_row_fast,
  input  logic        stop,

  // segment output
  input  logic        segment_taken,
  output logic        segment_valid,
  output logic        segment_column_fast,
  output logic [1:0]  segment_sid,
  output logic [3:0]  segment_bank,
  output logic [15:0] segment_bank_select,
  output logic [15:0] segment_row,
  output logic [5:0]  segment_column
);

  // --------------------------------------------------------------------------
  // Field limits
  // --------------------------------------------------------------------------

  logic [1:0]  sid_low;
  logic [3:0]  bank_low;
  logic [15:0] row_low;
  logic [5:0]  column_low;
  logic [1:0]  sid_high;
  logic [3:0]  bank_high;
  logic [15:0] row_high;
  logic [5:0]  column_high;

  assign {sid_low, bank_low, row_low, column_low}     = address_low;
  assign {sid_high, bank_high, row_high, column_high} = address_high;

  // First and last value of every field for the element, held while it runs
  logic        down;
  logic [1:0]  sid_first;
  logic [3:0]  bank_first;
  logic [15:0] row_first;
  logic [5:0]  column_first;
  logic [1:0]  sid_last;
  logic [3:0]  bank_last;
  logic [15:0] row_last;
  logic [5:0]  column_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      down                <= 1'b0;
      segment_column_fast <= 1'b1;
      sid_first           <= '0;
      bank_first          <= '0;
      row_first           <= '0;
      column_first        <= '0;
      sid_last            <= '0;
      bank_last           <= '0;
      row_last            <= '0;
      column_last         <= '0;
    end else if (element_start) begin
      down                <= direction_down;
      segment_column_fast <= ~order_row_fast;
      sid_first           <= direction_down ? sid_high : sid_low;
      bank_first          <= direction_down ? bank_high : bank_low;
      row_first           <= direction_down ? row_high : row_low;
      column_first        <= direction_down ? column_high : column_low;
      sid_last            <= direction_down ? sid_low : sid_high;
      bank_last           <= direction_down ? bank_low : bank_high;
      row_last            <= direction_down ? row_low : row_high;
      column_last         <= direction_down ? column_low : column_high;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  logic [15:0] row_up;
  logic [15:0] row_down;
  logic sid_end;
  logic bank_end;
  logic row_end;
  logic column_end;
  logic step_row;
  logic step_column;
  logic step_sid;
  logic last_segment;
  logic advance;

  assign sid_end    = (segment_sid == sid_last);
  assign bank_end   = (segment_bank == bank_last);
  assign row_end    = (segment_row == row_last);
  assign column_end = segment_column_fast | (segment_column == column_last);

  // A segment is the run of accesses that an element makes to one row of one
  // bank, so it covers the whole column range in column-fast order and one
  // address in row-fast order. Banks step fastest in both orders, and only
  // row-fast sweeps step the column, after the row. The bank is also kept
  // one-hot, for the bank state checks of the activate.
  assign step_row     = bank_end;
  assign step_column  = ~segment_column_fast & bank_end & row_end;
  assign step_sid     = bank_end & row_end & column_end;
  assign last_segment = step_sid & sid_end;
  assign advance      = segment_valid & segment_taken;

  // Row steps toggle every bit up to the lowest 0 (up) or the lowest 1
  // (down). They are written as AND trees rather than an adder, which
  // synthesis builds as a ripple chain too slow for the cycle.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row_up[i]   = segment_row[i] ^ ((segment_row & 16'((1 << i) - 1)) == 16'((1 << i) - 1));
      row_down[i] = segment_row[i] ^ ((segment_row & 16'((1 << i) - 1)) == 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_valid       <= 1'b0;
      segment_sid         <= '0;
      segment_bank        <= '0;
      segment_bank_select <= 16'd1;
      segment_row         <= '0;
      segment_column      <= '0;
    end else if (element_start) begin
      segment_valid       <= 1'b1;
      segment_sid         <= direction_down ? sid_high : sid_low;
      segment_bank        <= direction_down ? bank_high : bank_low;
      segment_bank_select <= 16'd1 << (direction_down ? bank_high : bank_low);
      segment_row         <= direction_down ? row_high : row_low;
      segment_column      <= direction_down ? column_high : column_low;
    end else if (stop) begin
      segment_valid <= 1'b0;
    end else if (advance) begin
      if (last_segment) begin
        segment_valid <= 1'b0;
      end

      if (bank_end) begin
        segment_bank        <= bank_first;
        segment_bank_select <= 16'd1 << bank_first;
      end else if (down) begin
        segment_bank        <= segment_bank - 4'd1;
        segment_bank_select <= segment_bank_select >> 1;
      end else begin
        segment_bank        <= segment_bank + 4'd1;
        segment_bank_select <= segment_bank_select << 1;
      end

      if (step_row) begin
        if (row_end) begin
          segment_row <= row_first;
        end else if (down) begin
          segment_row <= row_down;
        end else begin
          segment_row <= row_up;
        end
      end

      if (step_column) begin
        if (column_end) begin
          segment_column <= column_first;
        end else if (down) begin
          segment_column <= segment_column - 6'd1;
        end else begin
          segment_column <= segment_column + 6'd1;
        end
      end

      if (step_sid) begin
        if (sid_end) begin
          segment_sid <= sid_first;
        end else if (down) begin
          segment_sid <= segment_sid - 2'd1;
        end else begin
          segment_sid <= segment_sid + 2'd1;
        end
      end
    end
  end

endmodule
