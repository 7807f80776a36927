// ============================================================================
// self_test.sv
// March test of the seven macros before a run
// ============================================================================

module self_test (
  input  logic         clk,
  input  logic         reset,

  // control and result
  input  logic         start,
  input  logic         clear_result,
  output logic         busy,
  output logic         done,
  output logic [6:0]   result,

  // streamer pause around the map march
  output logic         fuse_pause,
  input  logic         fuse_paused,

  // program store access
  output logic         bist_mode,
  output logic         prog_ce,
  output logic         prog_we,
  output logic [5:0]   prog_addr,
  output logic [27:0]  prog_wdata,
  input  logic [27:0]  prog_rdata,

  // lane 0 macros
  output logic [2:0]   lane0_ce,
  output logic [2:0]   lane0_we,
  output logic [23:0]  lane0_addr,
  output logic [191:0] lane0_wdata,
  input  logic [191:0] lane0_rdata,

  // lane 1 macros
  output logic [2:0]   lane1_ce,
  output logic [2:0]   lane1_we,
  output logic [23:0]  lane1_addr,
  output logic [191:0] lane1_wdata,
  input  logic [191:0] lane1_rdata
);

  // --------------------------------------------------------------------------
  // Sequence: pause the streamer, march, report
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    PAUSE,
    MARCH
  } test_state_t;

  test_state_t state;
  logic        log_finished;
  logic        map_finished;

  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      bist_mode <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PAUSE;
          end
        end

        PAUSE: begin
          if (fuse_paused) begin
            bist_mode <= 1'b1;
            state     <= MARCH;
          end
        end

        MARCH: begin
          if (log_finished && map_finished) begin
            bist_mode <= 1'b0;
            done      <= 1'b1;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy       = (state != IDLE);
  assign fuse_pause = (state != IDLE);

  logic marching;
  logic entering;

  assign marching = (state == MARCH);
  assign entering = (state == PAUSE) & fuse_paused;

  // --------------------------------------------------------------------------
  // March C- of the four log macros
  // --------------------------------------------------------------------------

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  logic [2:0] log_element;
  logic [7:0] log_step;
  logic       log_second;
  logic       log_issuing;
  logic       log_two_ops;
  logic       log_value;
  logic       log_op_write;
  logic       log_op_bit;
  logic       log_last_op;
  logic       log_ce;
  logic       log_we;
  logic [7:0] log_addr;
  logic       log_bit;
  logic [1:0] log_check;
  logic [1:0] log_expected;

  assign log_two_ops  = (log_element != 3'd0) & (log_element != 3'd5);
  assign log_value    = (log_element == 3'd2) | (log_element == 3'd4);
  assign log_op_write = (log_element == 3'd0) | log_second;
  assign log_op_bit   = log_second ? ~log_value : log_value;
  assign log_last_op  = ~log_two_ops | log_second;

  always_ff @(posedge clk) begin
    if (reset || !marching) begin
      log_element <= '0;
      log_step    <= '0;
      log_second  <= 1'b0;
      log_issuing <= entering;
    end else if (log_issuing) begin
      if (!log_last_op) begin
        log_second <= 1'b1;
      end else begin
        log_second <= 1'b0;
        log_step   <= log_step + 8'd1;
        if (log_step == 8'hFF) begin
          log_element <= log_element + 3'd1;
          log_issuing <= (log_element != 3'd5);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !marching) begin
      log_ce <= 1'b0;
      log_we <= 1'b0;
    end else begin
      log_ce <= log_issuing;
      log_we <= log_issuing & log_op_write;
    end
  end

  always_ff @(posedge clk) begin
    log_addr <= (log_element == 3'd3 || log_element == 3'd4) ? ~log_step : log_step;
    log_bit  <= log_op_bit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      log_check <= '0;
    end else begin
      log_check <= {log_check[0], log_ce & ~log_we};
    end
    log_expected <= {log_expected[0], log_bit};
  end

  assign log_finished = ~log_issuing & ~log_ce & (log_check == '0);

  // --------------------------------------------------------------------------
  // Transparent test of the maps and the program store
  // --------------------------------------------------------------------------

  // Per word: read x, write ~x, read, write x, read. Read data arrives two
  // cycles after its read. No more than two busy cycles follow each other,
  // so a register read of a map waits at most two cycles for a free one.
  localparam logic [3:0] PHASE_READ_X      = 4'd0;
  localparam logic [3:0] PHASE_TAKE_X      = 4'd2;
  localparam logic [3:0] PHASE_WRITE_NOT_X = 4'd3;
  localparam logic [3:0] PHASE_READ_NOT_X  = 4'd4;
  localparam logic [3:0] PHASE_WRITE_X     = 4'd6;
  localparam logic [3:0] PHASE_READ_BACK   = 4'd7;
  localparam logic [3:0] PHASE_LAST        = 4'd9;

  logic [3:0]  map_phase;
  logic [3:0]  map_next_phase;
  logic [7:0]  map_word;
  logic        map_issuing;
  logic        map_primed;
  logic        map_last_end;
  logic        map_ce;
  logic        map_we;
  logic [7:0]  map_addr;
  logic [31:0] map0_x;
  logic [31:0] map1_x;
  logic [27:0] prog_x;
  logic [31:0] map0_wdata;
  logic [31:0] map1_wdata;
  logic        prog_word;
  logic        check_inverted;
  logic        check_restored;

  assign map_next_phase = (map_phase == PHASE_LAST) ? 4'd0 : map_phase + 4'd1;

  // The first cycle is a dummy last phase that only loads word 0.
  assign map_last_end = map_primed & (map_phase == PHASE_LAST) & (map_word == 8'hFF);

  always_ff @(posedge clk) begin
    if (reset || !marching) begin
      map_phase   <= PHASE_LAST;
      map_word    <= 8'hFF;
      map_primed  <= 1'b0;
      map_issuing <= entering;
    end else if (map_issuing) begin
      map_phase <= map_next_phase;
      if (map_phase == PHASE_LAST) begin
        map_word    <= map_word + 8'd1;
        map_primed  <= 1'b1;
        map_issuing <= ~map_last_end;
      end
    end
  end

  // Pins for the phase that starts at the next edge
  always_ff @(posedge clk) begin
    if (reset || !marching || !map_issuing || map_last_end) begin
      map_ce <= 1'b0;
      map_we <= 1'b0;
    end else begin
      map_ce <= (map_next_phase == PHASE_READ_X) | (map_next_phase == PHASE_WRITE_NOT_X) |
                (map_next_phase == PHASE_READ_NOT_X) | (map_next_phase == PHASE_WRITE_X) |
                (map_next_phase == PHASE_READ_BACK);
      map_we <= (map_next_phase == PHASE_WRITE_NOT_X) | (map_next_phase == PHASE_WRITE_X);
    end
  end

  always_ff @(posedge clk) begin
    if (map_phase == PHASE_LAST) begin
      map_addr <= map_word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (map_phase == PHASE_TAKE_X) begin
      map0_x     <= lane0_rdata[159:128];
      map1_x     <= lane1_rdata[159:128];
      prog_x     <= prog_rdata;
      map0_wdata <= ~lane0_rdata[159:128];
      map1_wdata <= ~lane1_rdata[159:128];
      prog_wdata <= ~prog_rdata;
    end else if (map_phase == PHASE_READ_NOT_X) begin
      map0_wdata <= map0_x;
      map1_wdata <= map1_x;
      prog_wdata <= prog_x;
    end
  end

  assign prog_word      = (map_addr[7:6] == 2'b00);
  assign check_inverted = marching & map_issuing & (map_phase == PHASE_WRITE_X);
  assign check_restored = marching & map_issuing & map_primed & (map_phase == PHASE_LAST);
  assign map_finished   = ~map_issuing;

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic [6:0] fail_now;
  logic [31:0] map0_expected;
  logic [31:0] map1_expected;
  logic [27:0] prog_expected;
  logic [63:0] log_word;

  assign map0_expected = check_inverted ? ~map0_x : map0_x;
  assign map1_expected = check_inverted ? ~map1_x : map1_x;
  assign prog_expected = check_inverted ? ~prog_x : prog_x;
  assign log_word      = {64{log_expected[1]}};

  always_comb begin
    fail_now = '0;
    if (check_inverted || check_restored) begin
      fail_now[0] = prog_word & (prog_rdata != prog_expected);
      fail_now[3] = (lane0_rdata[159:128] != map0_expected);
      fail_now[6] = (lane1_rdata[159:128] != map1_expected);
    end
    if (log_check[1]) begin
      fail_now[1] = (lane0_rdata[63:0] != log_word);
      fail_now[2] = (lane0_rdata[127:64] != log_word);
      fail_now[4] = (lane1_rdata[63:0] != log_word);
      fail_now[5] = (lane1_rdata[127:64] != log_word);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result <= '0;
    end else if (clear_result) begin
      result <= '0;
    end else begin
      result <= result | fail_now;
    end
  end

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  assign prog_ce   = map_ce & prog_word;
  assign prog_we   = map_we;
  assign prog_addr = map_addr[5:0];

  assign lane0_ce    = {map_ce, log_ce, log_ce};
  assign lane0_we    = {map_we, log_we, log_we};
  assign lane0_addr  = {map_addr, log_addr, log_addr};
  assign lane0_wdata = {32'b0, map0_wdata, {64{log_bit}}, {64{log_bit}}};

  assign lane1_ce    = {map_ce, log_ce, log_ce};
  assign lane1_we    = {map_we, log_we, log_we};
  assign lane1_addr  = {map_addr, log_addr, log_addr};
  assign lane1_wdata = {32'b0, map1_wdata, {64{log_bit}}, {64{log_bit}}};

endmodule
