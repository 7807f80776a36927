// ============================================================================
// read_checker.sv
// Tag queue, expected data and compare of returned words
// ============================================================================

module read_checker (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // run settings
  input  logic [31:0]        seed,
  input  logic [15:0]        read_timeout,
  input  logic [15:0]        tsv_threshold,
  input  logic               drain_active,

  // run control
  input  logic               run_start,
  input  logic               run_finish,
  input  logic               clear_counts,

  // tag queue
  input  logic               tag_push,
  input  logic [31:0]        tag_data,
  output logic               tag_stop,
  output logic               tags_empty,
  output logic               read_lost,

  // words leaving the receive FIFO
  input  logic               read_valid,
  input  logic [143:0]       word,

  // record register
  output logic               record_fail,
  output logic               record_log,
  output logic [8:0]         record_number,
  output logic [63:0]        record,
  output logic               busy,

  // status and counts
  output logic               log_full,
  output logic               tsv_flag,
  output logic [31:0]        compared_count,
  output logic [31:0]        failing_count,
  output logic [9:0]         records_count,
  output logic [31:0]        unlogged_count,
  output logic [31:0]        untagged_count,
  output logic [35:0]        pin_mask,
  output logic [35:0]        tsv_flags,
  output logic [35:0][15:0]  pin_counts
);

  localparam int TAG_ENTRIES = 64;
  localparam int TAG_STOP_AT = TAG_ENTRIES - 4;

  logic clear_run;

  assign clear_run = run_start | clear_counts;

  // --------------------------------------------------------------------------
  // Compare window
  // --------------------------------------------------------------------------

  logic checking;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b0;
    end else if (run_start) begin
      checking <= 1'b1;
    end else if (run_finish) begin
      checking <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Tag queue
  // --------------------------------------------------------------------------

  logic [5:0]  tag_write_pointer;
  logic [5:0]  tag_read_pointer;
  logic [6:0]  tag_count;
  logic [6:0]  tag_count_next;
  logic        tag_write;
  logic        tag_pop;
  logic [31:0] tag_entry [TAG_ENTRIES];

  assign tag_write = tag_push & ~tag_count[6];
  assign tag_pop   = read_valid & ~drain_active & checking & ~tags_empty;

  for (genvar i = 0; i < TAG_ENTRIES; i++) begin : g_tag
    logic        entry_clk;
    logic [31:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (tag_write & (tag_write_pointer == 6'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= tag_data;
    end

    assign tag_entry[i] = data;
  end

  always_comb begin
    tag_count_next = tag_count;
    if (tag_write & ~tag_pop) begin
      tag_count_next = tag_count + 7'd1;
    end else if (tag_pop & ~tag_write) begin
      tag_count_next = tag_count - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      tag_write_pointer <= '0;
      tag_read_pointer  <= '0;
      tag_count         <= '0;
      tag_stop          <= 1'b0;
      tags_empty        <= 1'b1;
    end else begin
      if (tag_write) begin
        tag_write_pointer <= tag_write_pointer + 6'd1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 6'd1;
      end
      tag_count  <= tag_count_next;
      tag_stop   <= (tag_count_next >= 7'(TAG_STOP_AT));
      tags_empty <= (tag_count_next == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Read timeout on the oldest tag
  // --------------------------------------------------------------------------

  logic [15:0] tag_age;

  always_ff @(posedge clk) begin
    if (reset || run_start || tag_pop || tags_empty || !checking) begin
      tag_age <= '0;
    end else if (tag_age != read_timeout) begin
      tag_age <= tag_age + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      read_lost <= 1'b0;
    end else if (checking && !tags_empty && tag_age == read_timeout) begin
      read_lost <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 0: tag register
  // --------------------------------------------------------------------------

  logic        stage0_valid;
  logic [31:0] stage0_tag;
  logic        untagged;

  // The word register in the FIFO loads in the same cycle.
  assign untagged = read_valid & ~drain_active & ~tag_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= tag_pop;
    end
  end

  always_ff @(posedge clk) begin
    stage0_tag <= tag_entry[tag_read_pointer];
  end

  // --------------------------------------------------------------------------
  // Cycle 1: expected data and mismatch
  // --------------------------------------------------------------------------

  logic [143:0] expected;
  logic         stage1_valid;
  logic [27:0]  stage1_address;
  logic [143:0] mismatch;

  background_generator u_background (
    .address    (stage0_tag[27:0]),
    .code       (stage0_tag[30:28]),
    .polarity   (stage0_tag[31]),
    .seed       (seed),
    .background (expected)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_address <= stage0_tag[27:0];
    mismatch       <= word ^ expected;
  end

  // --------------------------------------------------------------------------
  // Cycle 2: pass or fail, log pointer, record register
  // --------------------------------------------------------------------------

  logic [35:0] fail_pins;
  logic        fail;
  logic [9:0]  log_pointer;

  assign fail_pins = mismatch[35:0] | mismatch[71:36] | mismatch[107:72] | mismatch[143:108];
  assign fail      = stage1_valid & (|fail_pins);

  always_ff @(posedge clk) begin
    if (reset || clear_run) begin
      log_pointer <= '0;
    end else if (fail && !log_pointer[9]) begin
      log_pointer <= log_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_fail <= 1'b0;
      record_log  <= 1'b0;
    end else begin
      record_fail <= fail;
      record_log  <= fail & ~log_pointer[9];
    end
  end

  always_ff @(posedge clk) begin
    record_number <= log_pointer[8:0];
    record        <= {stage1_address, fail_pins};
  end

  assign records_count = log_pointer;
  assign log_full      = log_pointer[9];

  // --------------------------------------------------------------------------
  // Word counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || clear_run) begin
      compared_count <= '0;
      failing_count  <= '0;
      unlogged_count <= '0;
      untagged_count <= '0;
    end else begin
      if (stage0_valid && !(&compared_count)) begin
        compared_count <= compared_count + 32'd1;
      end
      if (record_fail && !(&failing_count)) begin
        failing_count <= failing_count + 32'd1;
      end
      if (record_fail && !record_log && !(&unlogged_count)) begin
        unlogged_count <= unlogged_count + 32'd1;
      end
      if (untagged && !(&untagged_count)) begin
        untagged_count <= untagged_count + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Per-pin masks, counts and TSV flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset || clear_run) begin
      pin_mask <= '0;
    end else if (record_fail) begin
      pin_mask <= pin_mask | record[35:0];
    end
  end

  for (genvar p = 0; p < 36; p++) begin : g_pin
    always_ff @(posedge clk) begin
      if (reset || clear_run) begin
        pin_counts[p] <= '0;
      end else if (record_fail && record[p] && !(&pin_counts[p])) begin
        pin_counts[p] <= pin_counts[p] + 16'd1;
      end
    end

    // A threshold of 0 flags no pin.
    always_ff @(posedge clk) begin
      if (reset || clear_run) begin
        tsv_flags[p] <= 1'b0;
      end else begin
        tsv_flags[p] <= (tsv_threshold != '0) && (pin_counts[p] >= tsv_threshold);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_run) begin
      tsv_flag <= 1'b0;
    end else begin
      tsv_flag <= |tsv_flags;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline occupancy
  // --------------------------------------------------------------------------

  // Busy lasts until the flags have seen the last count, because the commit
  // decision at the end of a run reads tsv_flag.
  logic [1:0] flag_settle;

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_settle <= '0;
    end else begin
      flag_settle <= {flag_settle[0], record_fail};
    end
  end

  assign busy = stage0_valid | stage1_valid | record_fail | (|flag_settle);

endmodule
