// ============================================================================
// march_sequencer.sv
// March program execution and HBM command scheduling
// ============================================================================

module march_sequencer (
  input  logic         clk,
  input  logic         reset,

  // run settings as programmed
  input  logic [1:0]   cfg_lane_enable,
  input  logic [27:0]  cfg_address_low,
  input  logic [27:0]  cfg_address_high,
  input  logic [31:0]  cfg_seed,
  input  logic [5:0]   cfg_t_rcd,
  input  logic [5:0]   cfg_t_rp,
  input  logic [5:0]   cfg_t_ras,
  input  logic [5:0]   cfg_t_wr,
  input  logic [5:0]   cfg_t_rtw,
  input  logic [5:0]   cfg_t_wtr,
  input  logic [5:0]   cfg_t_rrd,
  input  logic [15:0]  cfg_refresh_interval,
  input  logic [9:0]   cfg_t_rfc,
  input  logic [5:0]   cfg_t_rrefd,
  input  logic [15:0]  cfg_read_timeout,
  input  logic [9:0]   cfg_drain_cycles,
  input  logic [15:0]  cfg_tsv_threshold,
  input  logic [5:0]   cfg_program_start,

  // requests from the register file
  input  logic         start_request,
  input  logic         abort_request,

  // status
  output logic         busy,
  output logic         status_selftest,
  output logic         status_run,
  output logic         status_drain,
  output logic         status_done,
  output logic         status_bad_instruction,
  output logic         status_aborted,
  output logic         status_rebuild,
  output logic         status_bad_refresh,

  // self-test
  output logic         selftest_start,
  input  logic         selftest_done,
  input  logic         selftest_fail,

  // program store
  output logic         fetch_request,
  output logic [5:0]   fetch_address,
  input  logic         fetch_valid,
  input  logic [26:0]  fetch_instruction,

  // run settings held for the lanes
  output logic [1:0]   run_lane_enable,
  output logic [31:0]  run_seed,
  output logic [15:0]  run_read_timeout,
  output logic [15:0]  run_tsv_threshold,

  // read lane control, index is the lane
  output logic         drain_active,
  output logic         run_start,
  output logic         run_finish,
  output logic         run_ok,
  output logic [1:0]   tag_push,
  output logic [31:0]  tag_data0,
  output logic [31:0]  tag_data1,
  input  logic [1:0]   tag_stop,
  input  logic [1:0]   tags_empty,
  input  logic [1:0]   read_lost,
  input  logic [1:0]   lane_done,
  input  logic [1:0]   map_busy,

  // command to both write lanes
  output logic [2:0]   column_op,
  output logic [27:0]  column_address,
  output logic         column_polarity,
  output logic [2:0]   column_code,
  output logic [9:0]   row_slot
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam logic [2:0] OPCODE_END   = 3'd0;
  localparam logic [2:0] OPCODE_MARCH = 3'd1;
  localparam logic [2:0] OPCODE_LOOP  = 3'd2;
  localparam logic [2:0] OPCODE_PAUSE = 3'd3;

  localparam logic [2:0] COLUMN_NOP = 3'b000;
  localparam logic [2:0] COLUMN_RD  = 3'b001;
  localparam logic [2:0] COLUMN_WR  = 3'b010;
  localparam logic [2:0] COLUMN_RDA = 3'b101;
  localparam logic [2:0] COLUMN_WRA = 3'b110;

  localparam logic [1:0] ROW_NOP     = 2'b00;
  localparam logic [1:0] ROW_ACT1    = 2'b01;
  localparam logic [1:0] ROW_ACT23   = 2'b10;
  localparam logic [1:0] ROW_PRE     = 2'b11;
  localparam logic [1:0] SUB_PRE     = 2'b00;
  localparam logic [1:0] SUB_PREA    = 2'b01;
  localparam logic [1:0] SUB_REFRESH = 2'b10;

  // Every queued segment holds a bank of its own open, so sixteen slots
  // never limit the activates.
  localparam int SLOTS          = 16;
  localparam int BANKS          = 16;
  localparam int PAIRS          = 64;

  // Refresh postponement and release
  localparam int POSTPONE_LIMIT   = 24;
  localparam int RELEASE_CLOSINGS = 4;

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_WAIT_MAPS,
    RUN_SELFTEST,
    RUN_PROGRAM,
    RUN_FLUSH,
    RUN_DRAIN,
    RUN_FINISH,
    RUN_COMMIT
  } run_state_t;

  typedef enum logic [2:0] {
    FETCH_ISSUE,
    FETCH_WAIT,
    FETCH_DECODE,
    FETCH_PAUSE_CLOSE,
    FETCH_PAUSE_COUNT,
    FETCH_DONE
  } fetch_state_t;

  run_state_t   run_state;
  fetch_state_t fetch_state;

  // --------------------------------------------------------------------------
  // Run settings copied at start
  // --------------------------------------------------------------------------

  logic [27:0] run_address_low;
  logic [27:0] run_address_high;
  logic [6:0]  act_to_column;
  logic [6:0]  act_to_precharge;
  logic [6:0]  act_to_write_precharge;
  logic [6:0]  act_to_act;
  logic [6:0]  precharge_to_act;
  logic [6:0]  late_precharge_to_act;
  logic [6:0]  late_write_precharge_to_act;
  logic [6:0]  late_write_recovery;
  logic [6:0]  write_precharge_sum;
  logic [6:0]  ras_plus_two;
  logic [5:0]  read_to_write;
  logic [5:0]  write_to_read;
  logic [15:0] refresh_interval;
  logic [9:0]  refresh_cycle;
  logic [5:0]  refresh_spacing;
  logic        refresh_on;
  logic [7:0]  lookahead_limit;
  logic        act_before_precharge;
  logic [6:0]  first_column_or_close;

  logic        start_taken;

  assign start_taken         = start_request & (run_state == RUN_IDLE);
  assign write_precharge_sum = {1'b0, cfg_t_wr} + {1'b0, cfg_t_rp};
  assign ras_plus_two        = {1'b0, cfg_t_ras} + 7'd2;

  always_comb begin
    if (cfg_t_ras > cfg_t_rcd) begin
      first_column_or_close = ras_plus_two;
    end else begin
      first_column_or_close = {1'b0, cfg_t_rcd} + 7'd2;
    end
  end

  // Activate timing counts from ACT1, two slots before the ACT3 that the
  // rules name, so two cycles are added once here. tRRD runs from ACT3 to
  // the next ACT1. Column commands reach the bank timers a cycle late, so
  // their values are one cycle short. A WRA precharges tWR after its own
  // cycle, so it may go tWR earlier than tRAS.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_lane_enable             <= 2'b11;
      run_address_low             <= '0;
      run_address_high            <= '1;
      run_seed                    <= 32'd1;
      run_read_timeout            <= 16'd1024;
      run_tsv_threshold           <= 16'd64;
      act_to_column               <= 7'd14;
      act_to_precharge            <= 7'd30;
      act_to_write_precharge      <= 7'd16;
      act_to_act                  <= 7'd6;
      precharge_to_act            <= 7'd12;
      late_precharge_to_act       <= 7'd11;
      late_write_precharge_to_act <= 7'd25;
      late_write_recovery         <= 7'd13;
      read_to_write               <= 6'd4;
      write_to_read               <= 6'd8;
      refresh_interval            <= 16'd68;
      refresh_cycle               <= 10'd180;
      refresh_spacing             <= 6'd0;
      refresh_on                  <= 1'b1;
      lookahead_limit             <= 8'd44;
      act_before_precharge        <= 1'b1;
    end else if (start_taken) begin
      run_lane_enable             <= cfg_lane_enable;
      run_address_low             <= cfg_address_low;
      run_address_high            <= cfg_address_high;
      run_seed                    <= cfg_seed;
      run_read_timeout            <= cfg_read_timeout;
      run_tsv_threshold           <= cfg_tsv_threshold;
      act_to_column               <= {1'b0, cfg_t_rcd} + 7'd2;
      act_to_precharge            <= ras_plus_two;
      act_to_write_precharge      <= (ras_plus_two > {1'b0, cfg_t_wr}) ? ras_plus_two - {1'b0, cfg_t_wr} : 7'd0;
      act_to_act                  <= {1'b0, cfg_t_rrd} + 7'd2;
      precharge_to_act            <= {1'b0, cfg_t_rp};
      late_precharge_to_act       <= (cfg_t_rp == 6'd0) ? 7'd0 : {1'b0, cfg_t_rp} - 7'd1;
      late_write_precharge_to_act <= (write_precharge_sum == 7'd0) ? 7'd0 : write_precharge_sum - 7'd1;
      late_write_recovery         <= (cfg_t_wr == 6'd0) ? 7'd0 : {1'b0, cfg_t_wr} - 7'd1;
      read_to_write               <= cfg_t_rtw;
      write_to_read               <= cfg_t_wtr;
      refresh_interval            <= cfg_refresh_interval;
      refresh_cycle               <= cfg_t_rfc;
      refresh_spacing             <= cfg_t_rrefd;
      refresh_on                  <= (cfg_refresh_interval != 16'd0);
      lookahead_limit             <= {1'b0, first_column_or_close} + {2'b0, cfg_t_rrd} + 8'd10;
      act_before_precharge        <= (cfg_t_rrd >= 6'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Stop requests
  // --------------------------------------------------------------------------

  logic running_program;
  logic stop_request;
  logic stopping;
  logic stop_cycle;
  logic lost;
  logic bad_instruction;

  assign running_program = (run_state == RUN_PROGRAM) | (run_state == RUN_FLUSH);
  assign lost            = |read_lost;

  // Abort, a lost read or a bad instruction drops every segment not yet
  // issued and closes the open banks. A stop is acted on once, in the cycle
  // after its request, with column issue and activates held off.
  always_ff @(posedge clk) begin
    if (reset) begin
      stop_request <= 1'b0;
    end else if (start_taken) begin
      stop_request <= 1'b0;
    end else if ((abort_request & (run_state != RUN_IDLE)) | (lost & running_program) | bad_instruction) begin
      stop_request <= 1'b1;
    end
  end

  assign stop_cycle = stop_request & ~stopping & running_program;

  always_ff @(posedge clk) begin
    if (reset) begin
      stopping <= 1'b0;
    end else if (start_taken) begin
      stopping <= 1'b0;
    end else if (stop_cycle) begin
      stopping <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep and activate candidate
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  sid;
    logic [3:0]  bank;
    logic [15:0] row;
    logic [5:0]  column;
    logic        column_fast;
    logic        down;
    logic [7:0]  operations;
    logic [1:0]  last_op;
    logic [2:0]  code;
  } segment_t;

  // Element being swept
  logic [7:0] element_operations;
  logic [1:0] element_last_op;
  logic [2:0] element_code;
  logic       element_down;
  logic       element_start;
  logic       element_order;
  logic       element_down_next;

  // The sweep's current segment is the next row to activate. It is taken
  // into the queue in the cycle after its ACT1, which keeps the activate
  // decision off the queue registers.
  logic        segment_valid;
  logic        segment_column_fast;
  logic [1:0]  segment_sid;
  logic [3:0]  segment_bank;
  logic [15:0] segment_bank_select;
  logic [15:0] segment_row;
  logic [5:0]  segment_column;
  logic        opened_pending;
  logic        candidate_new;
  segment_t    incoming;

  address_generator u_sweep (
    .clk                 (clk),
    .reset               (reset),
    .address_low         (run_address_low),
    .address_high        (run_address_high),
    .element_start       (element_start),
    .direction_down      (element_down_next),
    .order_row_fast      (element_order),
    .stop                (stop_cycle),
    .segment_taken       (opened_pending),
    .segment_valid       (segment_valid),
    .segment_column_fast (segment_column_fast),
    .segment_sid         (segment_sid),
    .segment_bank        (segment_bank),
    .segment_bank_select (segment_bank_select),
    .segment_row         (segment_row),
    .segment_column      (segment_column)
  );

  always_comb begin
    incoming.sid         = segment_sid;
    incoming.bank        = segment_bank;
    incoming.row         = segment_row;
    incoming.column      = segment_column;
    incoming.column_fast = segment_column_fast;
    incoming.down        = element_down;
    incoming.operations  = element_operations;
    incoming.last_op     = element_last_op;
    incoming.code        = element_code;
  end

  // --------------------------------------------------------------------------
  // Segment queue
  // --------------------------------------------------------------------------

  // Every queued segment has its row activated. The head, whose columns
  // are being issued, is a register of its own. Segments are written into
  // the body at push and read from it into the head, so the late column
  // issue only loads the head and never moves the body.
  segment_t         body[SLOTS];
  segment_t         head;
  logic             head_valid;
  logic [3:0]       body_write;
  logic [3:0]       body_read;
  logic             body_empty;
  logic [4:0]       queued;
  logic             queue_empty;
  logic             queue_full;
  logic             element_idle;
  logic [6:0]       box_columns;
  logic [8:0]       element_work;
  logic [8:0]       element_work_less;
  logic [12:0]      work_change;
  logic [12:0]      queued_work;
  logic             lookahead_ok;

  assign body_empty   = (body_write == body_read);
  assign queue_empty  = ~head_valid;
  assign queue_full   = queued[4];
  assign element_idle = ~segment_valid & ~opened_pending & queue_empty;

  // --------------------------------------------------------------------------
  // Column issue for the head segment
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] bank_open;
  logic [1:0]       bank_sid[BANKS];
  logic [BANKS-1:0] close_pending;
  logic [BANKS-1:0] act_expired;
  logic [BANKS-1:0] precharge_expired;
  logic [BANKS-1:0] write_precharge_expired;
  logic             read_to_write_expired;
  logic             write_to_read_expired;
  logic             act_to_act_expired;

  logic [1:0] op_index;
  logic [5:0] column;
  logic       column_fresh;

  logic [BANKS-1:0] head_bank_select;
  logic             head_ready;
  logic             head_read_precharge_ok;
  logic             head_write_precharge_ok;
  logic [5:0]       column_start;
  logic [5:0]       column_end;
  logic [5:0]       access_column;
  logic             op_write;
  logic             op_polarity;
  logic             op_last;
  logic             segment_last;
  logic             tag_block;
  logic             turnaround_ok;
  logic             precharge_ok;
  logic             precharge_wait;
  logic             issue;
  logic             auto_precharge;
  logic             write_to_head_bank;
  logic             event_close;
  logic             event_write;
  logic [BANKS-1:0] event_bank;
  logic [27:0]      access_address;
  logic [5:0]       next_column;

  assign head_bank_select        = BANKS'(1) << head.bank;
  assign head_ready              = |(head_bank_select & act_expired);
  assign head_read_precharge_ok  = |(head_bank_select & precharge_expired) & ~write_to_head_bank;
  assign head_write_precharge_ok = |(head_bank_select & write_precharge_expired);
  assign column_start            = head.down ? run_address_high[5:0] : run_address_low[5:0];
  assign column_end              = head.down ? run_address_low[5:0] : run_address_high[5:0];

  always_comb begin
    if (~head.column_fast) begin
      access_column = head.column;
    end else if (column_fresh) begin
      access_column = column_start;
    end else begin
      access_column = column;
    end
  end

  assign op_write       = head.operations[{op_index, 1'b1}];
  assign op_polarity    = head.operations[{op_index, 1'b0}];
  assign op_last        = (op_index == head.last_op);
  assign segment_last   = op_last & (~head.column_fast | (access_column == column_end));
  assign tag_block      = |(run_lane_enable & tag_stop);
  assign turnaround_ok  = op_write ? read_to_write_expired : (write_to_read_expired & ~tag_block);
  assign precharge_ok   = op_write ? head_write_precharge_ok : head_read_precharge_ok;

  // The last access to a row closes it with RDA or WRA once tRAS allows. A
  // row-fast segment waits for that, so the row slot carries activates
  // only. A column-fast segment never waits, so that the column slot stays
  // busy; a last access that comes too early goes out plain and its bank
  // gets a PRE in a free row slot. A write to the head bank in the cycle
  // before has not yet reached its bank timer, so it holds off an RDA.
  assign precharge_wait = segment_last & ~head.column_fast & ~precharge_ok;
  assign issue          = head_valid & head_ready & turnaround_ok & ~precharge_wait & ~stop_request;
  assign auto_precharge = segment_last & precharge_ok;
  assign access_address = {head.sid, head.bank, head.row, access_column};
  assign next_column    = head.down ? access_column - 6'd1 : access_column + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_index     <= '0;
      column       <= '0;
      column_fresh <= 1'b1;
    end else if (stop_cycle) begin
      op_index     <= '0;
      column_fresh <= 1'b1;
    end else if (issue) begin
      if (segment_last) begin
        op_index     <= '0;
        column_fresh <= 1'b1;
      end else if (op_last) begin
        op_index     <= '0;
        column       <= next_column;
        column_fresh <= 1'b0;
      end else begin
        op_index <= op_index + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row slot
  // --------------------------------------------------------------------------

  // Precharge of every SID at the start of the program
  logic        program_begin;
  logic        prea_active;
  logic [1:0]  prea_sid;
  logic        prea_settled;

  // Refresh state
  logic [5:0]  refresh_pair;
  logic        refresh_waiting;
  logic        refresh_sent;
  logic        refresh_due;
  logic        refresh_postponed;
  logic        release_all;
  logic        refresh_blocked;
  logic        refresh_yield;
  logic        spacing_expired;

  // Activate in flight
  logic [1:0]  act_phase;
  logic [13:0] act_row;

  // Candidates
  logic             precharge_any;
  logic             row_free;
  logic [3:0]       precharge_bank;
  logic             refresh_ok;
  logic             open_ok;

  logic             act_first;
  logic             row_precharge;
  logic             row_refresh;
  logic             row_act;

  // A reset can leave DRAM banks open, so the program starts with one PREA
  // to each SID in its first four row slots.
  always_ff @(posedge clk) begin
    if (reset) begin
      prea_active <= 1'b0;
      prea_sid    <= '0;
    end else if (program_begin) begin
      prea_active <= 1'b1;
      prea_sid    <= '0;
    end else if (prea_active) begin
      prea_active <= (prea_sid != 2'd3);
      prea_sid    <= prea_sid + 2'd1;
    end
  end

  // Every bank may have been open before the PREA, so no refresh goes out
  // until tRP after it.
  countdown_timer #(.WIDTH(7)) u_prea_to_refresh (
    .clk          (clk),
    .reset        (reset),
    .load         (prea_active),
    .load_value   (precharge_to_act),
    .extend       (1'b0),
    .extend_value (7'd0),
    .expired      (prea_settled)
  );

  // A write in the cycle before has not yet reached its bank timer, so it
  // holds off a PRE of that bank.
  always_comb begin
    precharge_any  = 1'b0;
    precharge_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (close_pending[b] & precharge_expired[b] & ~(event_write & event_bank[b])) begin
        precharge_any  = 1'b1;
        precharge_bank = 4'(b);
      end
    end
  end

  // Bank indexes used since the PREA
  logic [BANKS-1:0] bank_used;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset | prea_active) begin
        bank_used[b] <= 1'b0;
      end else if (row_act & segment_bank_select[b]) begin
        bank_used[b] <= 1'b1;
      end
    end
  end

  // Closings since each bank index closed
  logic [BANKS-1:0] bank_closing;
  logic [1:0]       closings;
  logic [2:0]       closing_age[BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_closing[b] = (event_close & event_bank[b]) | (row_precharge & (precharge_bank == 4'(b)));
    end
  end

  assign closings = {1'b0, event_close} + {1'b0, row_precharge};

  // Both closings of one cycle count for the other bank indexes, and a bank
  // index that closes itself in that cycle starts again from 0.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset | ~running_program | bank_closing[b]) begin
        closing_age[b] <= '0;
      end else if (closing_age[b] + {1'b0, closings} >= 3'(RELEASE_CLOSINGS)) begin
        closing_age[b] <= 3'(RELEASE_CLOSINGS);
      end else begin
        closing_age[b] <= closing_age[b] + {1'b0, closings};
      end
    end
  end

  // Refreshes within tRFC
  logic [BANKS-1:0] refresh_bank_select;
  logic [BANKS-1:0] refresh_cycle_expired;
  logic [PAIRS-1:0] refresh_select;
  logic [PAIRS-1:0] recent_sent;
  logic [PAIRS-1:0] recent;

  for (genvar b = 0; b < BANKS; b++) begin : g_refresh_cycle
    countdown_timer #(.WIDTH(10)) u_refresh_cycle (
      .clk          (clk),
      .reset        (reset | ~running_program),
      .load         (row_refresh & refresh_bank_select[b]),
      .load_value   (refresh_cycle),
      .extend       (1'b0),
      .extend_value (10'd0),
      .expired      (refresh_cycle_expired[b])
    );
  end

  // A pair sent a refresh stays marked until its bank index's timer has
  // run out, and the timer masks the mark in the cycle it runs out.
  always_ff @(posedge clk) begin
    for (int j = 0; j < PAIRS; j++) begin
      if (reset | ~running_program) begin
        recent_sent[j] <= 1'b0;
      end else if (row_refresh & refresh_select[j]) begin
        recent_sent[j] <= 1'b1;
      end else if (refresh_cycle_expired[j % BANKS]) begin
        recent_sent[j] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      recent[j] = recent_sent[j] & ~refresh_cycle_expired[j % BANKS];
    end
  end

  // Pairs owed in this round
  logic [PAIRS-1:0] owed;
  logic             owed_last;

  assign owed_last = ((owed & (owed - PAIRS'(1))) == '0);

  always_ff @(posedge clk) begin
    if (reset | ~running_program) begin
      owed <= '1;
    end else if (row_refresh & owed_last) begin
      owed <= '1;
    end else if (row_refresh) begin
      owed <= owed & ~refresh_select;
    end
  end

  // Eligible pairs, the lowest index first. A refresh waits for its bank
  // index to be closed under every SID, whichever SID opened it last.
  logic [BANKS-1:0] held_bank;
  logic [BANKS-1:0] bank_ready;
  logic [PAIRS-1:0] eligible;
  logic [PAIRS-1:0] eligible_below;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ready[b] = ~bank_open[b] & act_expired[b] & prea_settled & ~held_bank[b] &
                      (~bank_used[b] | (closing_age[b] < 3'(RELEASE_CLOSINGS)) | release_all);
    end
  end

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      eligible[j] = owed[j] & ~recent[j] & bank_ready[j % BANKS];
    end
  end

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      eligible_below[j] = |(eligible & ~({PAIRS{1'b1}} << j));
    end
  end

  assign refresh_select = eligible & ~eligible_below;

  always_comb begin
    refresh_pair = '0;
    for (int j = 0; j < PAIRS; j++) begin
      if (refresh_select[j]) begin
        refresh_pair = refresh_pair | 6'(j);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refresh_bank_select[b] = refresh_select[b] | refresh_select[b + 16] |
                               refresh_select[b + 32] | refresh_select[b + 48];
    end
  end

  assign refresh_ok = refresh_waiting & spacing_expired & (|eligible);

  // The candidate's check against recent refreshes is registered, so a new
  // candidate waits one cycle before its activate.
  assign open_ok = segment_valid & ~candidate_new & ~opened_pending & ~queue_full & lookahead_ok &
                   ~|(segment_bank_select & bank_open) & (|(segment_bank_select & act_expired)) &
                   act_to_act_expired & spacing_expired & ~refresh_blocked & ~stop_request;

  // Below the limit a REFpb yields to the activate after it. Until the next
  // ACT1 a ready ACT1 takes the place of a REFpb, so that a burst of
  // refreshes holds an activate back by one spacing at most.
  assign act_first = refresh_yield & ~refresh_postponed & open_ok;

  // With tRRD of 2 or more every activate leaves a free row slot after its
  // ACT3, so a PRE yields to a ready ACT1 or REFpb and takes that slot,
  // and the activates keep their spacing. With a shorter tRRD no slot is
  // left over, and the PRE goes first so that it is not starved.
  assign row_free      = (act_phase == 2'd0) & ~prea_active;
  assign row_precharge = row_free & precharge_any & (~act_before_precharge | ~open_ok);
  assign row_refresh   = row_free & ~row_precharge & refresh_ok & ~act_first;
  assign row_act       = row_free & ~(precharge_any & ~act_before_precharge) & (~refresh_ok | act_first) & open_ok;

  // Yield from a REFpb to the next ACT1
  always_ff @(posedge clk) begin
    if (reset | ~running_program) begin
      refresh_yield <= 1'b0;
    end else if (row_refresh) begin
      refresh_yield <= 1'b1;
    end else if (row_act) begin
      refresh_yield <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      act_phase <= '0;
      act_row   <= '0;
    end else if (row_act) begin
      act_phase <= 2'd1;
      act_row   <= segment_row[13:0];
    end else if (act_phase == 2'd1) begin
      act_phase <= 2'd2;
    end else begin
      act_phase <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      opened_pending <= 1'b0;
      candidate_new  <= 1'b0;
    end else begin
      opened_pending <= row_act;
      candidate_new  <= element_start | opened_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Queue update
  // --------------------------------------------------------------------------

  // A push always writes the body, also when the segment goes straight on
  // into the head; the read pointer then passes over it. The count of
  // queued segments takes a pop a cycle late, which only holds an activate
  // back for that cycle.
  logic     push;
  logic     pop;
  logic     popped;
  logic     head_available;
  logic     head_load;
  segment_t head_source;

  assign push           = opened_pending;
  assign pop            = issue & segment_last;
  assign head_available = ~body_empty | push;
  assign head_load      = (pop | ~head_valid) & head_available;
  assign head_source    = body_empty ? incoming : body[body_read];

  always_ff @(posedge clk) begin
    if (reset | stop_cycle) begin
      body_write <= '0;
      body_read  <= '0;
      head_valid <= 1'b0;
      popped     <= 1'b0;
      queued     <= '0;
    end else begin
      if (push) begin
        body_write <= body_write + 4'd1;
      end
      if (head_load) begin
        body_read <= body_read + 4'd1;
      end
      head_valid <= head_load | (head_valid & ~pop);
      popped     <= pop;
      queued     <= queued + {4'd0, push} - {4'd0, popped};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
    end else if (head_load) begin
      head <= head_source;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (reset) begin
        body[i] <= '0;
      end else if (push & (body_write == 4'(i))) begin
        body[i] <= incoming;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activate lookahead
  // --------------------------------------------------------------------------

  // A row is opened only when the column accesses queued ahead of it come
  // to no more than tRCD or tRAS, tRRD and a margin, counted at one cycle
  // each. Sixteen slots would otherwise let a column-fast sweep open banks
  // hundreds of cycles before their turn, and a refresh of such a bank
  // would wait all that time.
  assign box_columns = {1'b0, run_address_high[5:0]} - {1'b0, run_address_low[5:0]} + 7'd1;

  // The count takes each access a cycle after its issue, which keeps the
  // issue decision out of the adder. The limit is a margin, so the lag is
  // of no account. A push and an access in one cycle change the count by
  // element_work - 1, which is kept ready in a register, so that the count
  // takes a single add of two operands. The first push of an element comes
  // at least three cycles after its start, when that register has followed.
  logic issued;

  always_comb begin
    case ({push, issued})
      2'b10:   work_change = {4'd0, element_work};
      2'b11:   work_change = {4'd0, element_work_less};
      2'b01:   work_change = '1;
      default: work_change = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset | stop_cycle) begin
      issued       <= 1'b0;
      queued_work  <= '0;
      lookahead_ok <= 1'b1;
    end else begin
      issued       <= issue;
      queued_work  <= queued_work + work_change;
      lookahead_ok <= (queued_work <= {5'd0, lookahead_limit});
    end
  end

  // --------------------------------------------------------------------------
  // Bank state and timers
  // --------------------------------------------------------------------------

  logic issue_read;
  logic issue_write;

  assign issue_read  = issue & ~op_write;
  assign issue_write = issue & op_write;

  // Column commands update the bank state one cycle late, which keeps the
  // column issue decision out of the bank timer paths. A bank closed by an
  // auto-precharge therefore looks open for one more cycle. Only the PRE
  // request of a plain last access is taken in its own cycle, so that the
  // PRE can go out at tRAS when that access came one cycle before.
  logic plain_last;

  assign plain_last = issue & segment_last & ~auto_precharge;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_close <= 1'b0;
      event_write <= 1'b0;
      event_bank  <= '0;
    end else begin
      event_close <= issue & auto_precharge;
      event_write <= issue_write;
      event_bank  <= head_bank_select;
    end
  end

  assign write_to_head_bank = event_write & |(event_bank & head_bank_select);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic opens;
    logic closes_by_column;
    logic closes_by_precharge;
    logic closes_later;
    logic open_next;
    logic close_load;
    logic [6:0] close_value;

    assign opens               = row_act & segment_bank_select[b];
    assign closes_by_column    = event_close & event_bank[b];
    assign closes_by_precharge = row_precharge & (precharge_bank == 4'(b));
    assign closes_later        = plain_last & head_bank_select[b];
    assign open_next           = opens | (bank_open[b] & ~closes_by_column & ~closes_by_precharge);

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_open[b]     <= 1'b0;
        bank_sid[b]      <= '0;
        close_pending[b] <= 1'b0;
      end else begin
        bank_open[b]     <= open_next;
        close_pending[b] <= open_next & (close_pending[b] | closes_later | stop_cycle);
        if (opens) begin
          bank_sid[b] <= segment_sid;
        end
      end
    end

    always_comb begin
      if (closes_by_column & event_write) begin
        close_value = late_write_precharge_to_act;
      end else if (closes_by_column) begin
        close_value = late_precharge_to_act;
      end else begin
        close_value = precharge_to_act;
      end
    end

    // A PREA at the program start precharges every bank of its SID.
    assign close_load = closes_by_column | closes_by_precharge | prea_active;

    // tRCD after an activate, tRP after a precharge (tWR plus tRP after a
    // WRA). A bank closes only after its column accesses, long after tRCD,
    // so the close restarts the timer as an extend does, and the late
    // activate decision only picks the load at the end.
    countdown_timer #(.WIDTH(7)) u_act_timer (
      .clk          (clk),
      .reset        (reset),
      .load         (opens),
      .load_value   (act_to_column),
      .extend       (close_load),
      .extend_value (close_value),
      .expired      (act_expired[b])
    );

    // Earliest PRE or RDA, tRAS after the activate and tWR after every write
    countdown_timer #(.WIDTH(7)) u_precharge_timer (
      .clk          (clk),
      .reset        (reset),
      .load         (opens),
      .load_value   (act_to_precharge),
      .extend       (event_write & event_bank[b]),
      .extend_value (late_write_recovery),
      .expired      (precharge_expired[b])
    );

    // Earliest WRA, whose precharge counts tWR after its cycle
    countdown_timer #(.WIDTH(7)) u_write_precharge_timer (
      .clk          (clk),
      .reset        (reset),
      .load         (opens),
      .load_value   (act_to_write_precharge),
      .extend       (1'b0),
      .extend_value (7'd0),
      .expired      (write_precharge_expired[b])
    );
  end

  countdown_timer #(.WIDTH(6)) u_read_to_write (
    .clk          (clk),
    .reset        (reset),
    .load         (issue_read),
    .load_value   (read_to_write),
    .extend       (1'b0),
    .extend_value (6'd0),
    .expired      (read_to_write_expired)
  );

  countdown_timer #(.WIDTH(6)) u_write_to_read (
    .clk          (clk),
    .reset        (reset),
    .load         (issue_write),
    .load_value   (write_to_read),
    .extend       (1'b0),
    .extend_value (6'd0),
    .expired      (write_to_read_expired)
  );

  countdown_timer #(.WIDTH(7)) u_act_to_act (
    .clk          (clk),
    .reset        (reset),
    .load         (row_act),
    .load_value   (act_to_act),
    .extend       (1'b0),
    .extend_value (7'd0),
    .expired      (act_to_act_expired)
  );

  // REFpb spacing, to the next REFpb and the next ACT1. A load of 0 or 1
  // expires in the next cycle.
  countdown_timer #(.WIDTH(6)) u_refresh_spacing (
    .clk          (clk),
    .reset        (reset | ~running_program),
    .load         (row_refresh),
    .load_value   (refresh_spacing),
    .extend       (1'b0),
    .extend_value (6'd0),
    .expired      (spacing_expired)
  );

  // --------------------------------------------------------------------------
  // Refresh schedule
  // --------------------------------------------------------------------------

  logic        refresh_running;
  logic [7:0]  refresh_count_low;
  logic [7:0]  refresh_count_high;
  logic        refresh_carry;
  logic [5:0]  pending_low;
  logic [9:0]  pending_high;
  logic        pending_carry;
  logic        pending_borrow;
  logic        pending_small;

  // The interval counter counts up from 1 in two halves, the carry into
  // the upper half taken from a flop, to keep the 16-bit increment short.
  assign refresh_running = running_program & refresh_on;
  assign refresh_due     = refresh_running & ({refresh_count_high, refresh_count_low} == refresh_interval);

  always_ff @(posedge clk) begin
    if (reset | ~running_program | refresh_due) begin
      refresh_count_low  <= 8'd1;
      refresh_count_high <= 8'd0;
      refresh_carry      <= 1'b0;
    end else begin
      refresh_count_low  <= refresh_count_low + 8'd1;
      refresh_count_high <= refresh_count_high + {7'd0, refresh_carry};
      refresh_carry      <= (refresh_count_low == 8'hFE);
    end
  end

  // Refreshes that fall due while no pair is eligible are counted, never
  // dropped. The count stays far below its width, because once
  // POSTPONE_LIMIT refreshes are outstanding every owed pair that is closed
  // and not recent is eligible, and one closes within a row visit.
  // A sent refresh leaves the count a cycle late, to keep the refresh
  // decision out of the counter; the count is then one high for a cycle,
  // and refresh_waiting, a flop of its own, allows for that. The count is
  // kept as six low bits and a count of 64s that takes their carry or
  // borrow a cycle later.
  logic       pending_up;
  logic       pending_down;
  logic       count_at_sent;
  logic       count_above_sent;
  logic       waiting_after;
  logic       waiting_unless_sent;

  assign pending_up    = refresh_due & ~refresh_sent;
  assign pending_down  = ~refresh_due & refresh_sent;
  assign pending_small = ((pending_high == 10'd0) & ~pending_carry) | ((pending_high == 10'd1) & pending_borrow);

  assign count_at_sent    = pending_small & (refresh_sent ? (pending_low == 6'd1) : (pending_low == 6'd0));
  assign count_above_sent = pending_small & (refresh_sent ? (pending_low == 6'd2) : (pending_low == 6'd1));

  // Outstanding refreshes in the next cycle, without and with a send now
  assign waiting_unless_sent = ~(count_at_sent & ~refresh_due);
  assign waiting_after       = ~(count_at_sent | (count_above_sent & ~refresh_due));

  // Postponed to the limit in the next cycle, without and with a send now.
  // A count of 64 or more is always at the limit. The next count is
  // pending_low less the send of the cycle before plus a refresh falling
  // due now, so the bounds are taken on pending_low alone and the due only
  // picks one, which keeps an adder off the path from the interval counter.
  logic [3:0] low_at_least;
  logic       limit_unless_sent;
  logic       limit_after;
  logic       postponed_unless_sent;
  logic       postponed_after;
  logic       postponed_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      low_at_least[i] = (pending_low >= 6'(POSTPONE_LIMIT - 1 + i));
    end
  end

  always_comb begin
    case ({refresh_sent, refresh_due})
      2'b01: begin
        limit_unless_sent = low_at_least[0];
        limit_after       = low_at_least[1];
      end
      2'b10: begin
        limit_unless_sent = low_at_least[2];
        limit_after       = low_at_least[3];
      end
      default: begin
        limit_unless_sent = low_at_least[1];
        limit_after       = low_at_least[2];
      end
    endcase
  end

  assign postponed_unless_sent = ~pending_small | limit_unless_sent;
  assign postponed_after       = ~pending_small | limit_after;
  assign postponed_next        = row_refresh ? postponed_after : postponed_unless_sent;

  // Every bank index is released at the limit and in the release part of a
  // PAUSE count. For the eligibility both parts share one register, and the
  // late send only picks between two early values, so that path gains no
  // gate. The limit alone has its own register for the yield.
  logic pause_release_next;
  logic release_unless_sent;
  logic release_after;
  logic release_next;

  assign release_unless_sent = postponed_unless_sent | pause_release_next;
  assign release_after       = postponed_after | pause_release_next;
  assign release_next        = row_refresh ? release_after : release_unless_sent;

  always_ff @(posedge clk) begin
    if (reset | ~running_program) begin
      pending_low         <= '0;
      pending_high        <= '0;
      pending_carry       <= 1'b0;
      pending_borrow      <= 1'b0;
      refresh_sent        <= 1'b0;
      refresh_waiting     <= 1'b0;
      refresh_postponed   <= 1'b0;
      release_all         <= 1'b0;
    end else begin
      if (pending_up) begin
        pending_low <= pending_low + 6'd1;
      end else if (pending_down) begin
        pending_low <= pending_low - 6'd1;
      end
      pending_carry  <= pending_up & (pending_low == 6'd63);
      pending_borrow <= pending_down & (pending_low == 6'd0);
      if (pending_carry) begin
        pending_high <= pending_high + 10'd1;
      end else if (pending_borrow) begin
        pending_high <= pending_high - 10'd1;
      end
      refresh_sent      <= row_refresh;
      refresh_waiting   <= row_refresh ? waiting_after : waiting_unless_sent;
      refresh_postponed <= postponed_next;
      release_all       <= release_next;
    end
  end

  // No ACT1 goes to a recent pair. The check is registered with the
  // candidate and takes the refresh sent in its cycle, so an ACT1 waits one
  // cycle longer than the recent mark. The same check holds the candidate's
  // bank index from the next cycle until its ACT1 or a stop, so that no
  // REFpb to another pair of the bank index restarts the mark. The hold is
  // not set in the candidate's first cycle, whose lookahead_ok still counts
  // the queue without the visit opened just before.
  logic [5:0] candidate_pair;
  logic       candidate_barred;

  assign candidate_pair   = {segment_sid, segment_bank};
  assign candidate_barred = refresh_running & (recent[candidate_pair] | (row_refresh & refresh_select[candidate_pair]));

  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_blocked <= 1'b0;
    end else begin
      refresh_blocked <= candidate_barred;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset | ~running_program | row_act | stop_cycle) begin
        held_bank[b] <= 1'b0;
      end else if (candidate_barred & segment_valid & ~candidate_new & ~opened_pending & segment_bank_select[b] &
                   ~queue_full & lookahead_ok & ~|(segment_bank_select & bank_open) &
                   (|(segment_bank_select & act_expired)) & act_to_act_expired) begin
        held_bank[b] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command and tag registers
  // --------------------------------------------------------------------------

  logic [2:0] column_op_next;
  logic [9:0] row_slot_next;

  always_comb begin
    column_op_next = COLUMN_NOP;
    if (issue) begin
      case ({op_write, auto_precharge})
        2'b00:   column_op_next = COLUMN_RD;
        2'b01:   column_op_next = COLUMN_RDA;
        2'b10:   column_op_next = COLUMN_WR;
        default: column_op_next = COLUMN_WRA;
      endcase
    end
  end

  always_comb begin
    row_slot_next = {ROW_NOP, 8'd0};
    if (prea_active) begin
      row_slot_next = {ROW_PRE, SUB_PREA, prea_sid, 4'd0};
    end else if (act_phase == 2'd1) begin
      row_slot_next = {ROW_ACT23, act_row[13:6]};
    end else if (act_phase == 2'd2) begin
      row_slot_next = {ROW_ACT23, act_row[5:0], 2'b00};
    end else if (row_precharge) begin
      row_slot_next = {ROW_PRE, SUB_PRE, bank_sid[precharge_bank], precharge_bank};
    end else if (row_refresh) begin
      row_slot_next = {ROW_PRE, SUB_REFRESH, refresh_pair};
    end else if (row_act) begin
      row_slot_next = {ROW_ACT1, segment_sid, segment_bank, segment_row[15:14]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column_op       <= COLUMN_NOP;
      column_address  <= '0;
      column_polarity <= 1'b0;
      column_code     <= '0;
      row_slot        <= '0;
      tag_push        <= '0;
      tag_data0       <= '0;
      tag_data1       <= '0;
    end else begin
      column_op <= column_op_next;
      row_slot  <= row_slot_next;
      tag_push  <= {2{issue_read}} & run_lane_enable;
      if (issue) begin
        column_address  <= access_address;
        column_polarity <= op_polarity;
        column_code     <= head.code;
      end
      // One tag copy for each read lane, because each feeds a whole tag queue.
      if (issue_read) begin
        tag_data0 <= {op_polarity, head.code, access_address};
        tag_data1 <= {op_polarity, head.code, access_address};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Program fetch and decode
  // --------------------------------------------------------------------------

  logic [5:0]  program_counter;
  logic        program_wrapped;
  logic [26:0] instruction;
  logic        loop_active;
  logic [9:0]  loop_left;
  logic        loop_left_zero;
  logic        loop_count_zero;
  logic        loop_count_one;
  logic [19:0] pause_left;
  logic        pause_zero;
  logic        program_end;
  logic        quiet;
  logic        advance;

  logic [2:0]  opcode;
  logic [5:0]  loop_target;
  logic [9:0]  loop_count;

  assign opcode      = instruction[26:24];
  assign loop_target = instruction[23:18];
  assign loop_count  = instruction[17:8];

  assign quiet = element_idle & (act_phase == 2'd0) & ~prea_active & ~|bank_open;

  assign fetch_request = (run_state == RUN_PROGRAM) & (fetch_state == FETCH_ISSUE) &
                         ~program_wrapped & ~stop_request;
  assign fetch_address = program_counter;

  assign element_start     = (run_state == RUN_PROGRAM) & (fetch_state == FETCH_DECODE) &
                             (opcode == OPCODE_MARCH) & ~segment_valid & ~stop_request;
  assign element_order     = instruction[22];
  assign element_down_next = instruction[23];

  assign program_end = (run_state == RUN_PROGRAM) & ~stop_request &
                       (((fetch_state == FETCH_ISSUE) & program_wrapped) |
                        ((fetch_state == FETCH_DECODE) & (opcode == OPCODE_END)));

  // An illegal instruction acts in program order, once every access of the
  // element before it has gone out.
  assign bad_instruction = (run_state == RUN_PROGRAM) & (fetch_state == FETCH_DECODE) & opcode[2] & element_idle;

  always_comb begin
    advance = 1'b0;
    if ((run_state == RUN_PROGRAM) & ~stop_request) begin
      case (fetch_state)
        FETCH_DECODE: begin
          if (opcode == OPCODE_MARCH) begin
            advance = ~segment_valid;
          end else if (opcode == OPCODE_LOOP) begin
            advance = loop_active ? loop_left_zero : loop_count_zero;
          end
        end
        FETCH_PAUSE_COUNT: begin
          advance = pause_zero;
        end
        default: begin
          advance = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_state     <= FETCH_ISSUE;
      program_counter <= '0;
      program_wrapped <= 1'b0;
      instruction     <= '0;
      loop_active     <= 1'b0;
      loop_left       <= '0;
      loop_left_zero  <= 1'b1;
      loop_count_zero <= 1'b1;
      loop_count_one  <= 1'b0;
      pause_left      <= '0;
      pause_zero      <= 1'b1;
    end else if (run_state != RUN_PROGRAM) begin
      fetch_state     <= FETCH_ISSUE;
      program_counter <= cfg_program_start;
      program_wrapped <= 1'b0;
      loop_active     <= 1'b0;
    end else if (stop_request | program_end) begin
      fetch_state <= FETCH_DONE;
    end else begin
      if (advance) begin
        program_counter <= program_counter + 6'd1;
        program_wrapped <= (program_counter == 6'd63);
        fetch_state     <= FETCH_ISSUE;
      end

      case (fetch_state)
        FETCH_ISSUE: begin
          fetch_state <= FETCH_WAIT;
        end
        FETCH_WAIT: begin
          if (fetch_valid) begin
            instruction     <= fetch_instruction;
            loop_count_zero <= (fetch_instruction[17:8] == 10'd0);
            loop_count_one  <= (fetch_instruction[17:8] == 10'd1);
            fetch_state     <= FETCH_DECODE;
          end
        end
        FETCH_DECODE: begin
          if (opcode == OPCODE_LOOP) begin
            if (~loop_active & ~loop_count_zero) begin
              loop_active     <= 1'b1;
              loop_left       <= loop_count - 10'd1;
              loop_left_zero  <= loop_count_one;
              program_counter <= loop_target;
              fetch_state     <= FETCH_ISSUE;
            end else if (loop_active & ~loop_left_zero) begin
              loop_left       <= loop_left - 10'd1;
              loop_left_zero  <= (loop_left == 10'd1);
              program_counter <= loop_target;
              fetch_state     <= FETCH_ISSUE;
            end else begin
              loop_active <= 1'b0;
            end
          end else if (opcode == OPCODE_PAUSE) begin
            fetch_state <= FETCH_PAUSE_CLOSE;
          end
        end
        FETCH_PAUSE_CLOSE: begin
          if (quiet) begin
            pause_left  <= instruction[19:0];
            pause_zero  <= (instruction[19:0] == 20'd0);
            fetch_state <= FETCH_PAUSE_COUNT;
          end
        end
        FETCH_PAUSE_COUNT: begin
          if (~pause_zero) begin
            pause_left <= pause_left - 20'd1;
            pause_zero <= (pause_left == 20'd1);
          end
        end
        default: begin
          fetch_state <= FETCH_DONE;
        end
      endcase
    end
  end

  // Release part of a PAUSE count in the next cycle. pause_left counts the
  // cycles after the current one, so the next cycle leaves at least tRFC
  // when more than tRFC are left now. The first cycle of a count is never
  // in it.
  assign pause_release_next = (fetch_state == FETCH_PAUSE_COUNT) & ~stop_request &
                              (pause_left > {10'd0, refresh_cycle});

  // Element attributes, taken with the MARCH that starts the sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      element_operations <= '0;
      element_last_op    <= '0;
      element_code       <= '0;
      element_down       <= 1'b0;
    end else if (element_start) begin
      element_operations <= instruction[19:12];
      element_last_op    <= instruction[21:20];
      element_code       <= instruction[11:9];
      element_down       <= instruction[23];
    end
  end

  // Column accesses of one segment: the column range times the operations
  // in column-fast order, the operations alone in row-fast order
  always_ff @(posedge clk) begin
    if (reset) begin
      element_work <= 9'd1;
    end else if (element_start) begin
      case ({instruction[22], instruction[21:20]})
        3'b000:  element_work <= {2'b0, box_columns};
        3'b001:  element_work <= {1'b0, box_columns, 1'b0};
        3'b010:  element_work <= {2'b0, box_columns} + {1'b0, box_columns, 1'b0};
        3'b011:  element_work <= {box_columns, 2'b0};
        default: element_work <= {7'd0, instruction[21:20]} + 9'd1;
      endcase
    end
  end

  // Work of one segment less one, for a push and an access in one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      element_work_less <= 9'd0;
    end else begin
      element_work_less <= element_work - 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  logic done;
  logic selftest_finished;
  logic aborted;
  logic bad_seen;
  logic bad_refresh;
  logic refresh_refused;
  logic lanes_idle;

  assign lanes_idle = ~|map_busy;

  // Refresh settings that the run copies cannot keep. Refresh off is
  // accepted whatever the other fields hold.
  assign refresh_refused = refresh_on &
                           ((refresh_interval < {9'd0, precharge_to_act} + 16'd3) |
                            ({10'd0, refresh_cycle} > {refresh_interval, 4'd0}) |
                            (({11'd0, refresh_spacing} + {10'd0, refresh_spacing, 1'b0}) > {1'b0, refresh_interval}));

  // The self-test result is taken a cycle after its done pulse, so that a
  // compare in the last cycle of the march has reached it.
  always_ff @(posedge clk) begin
    if (reset) begin
      selftest_finished <= 1'b0;
    end else begin
      selftest_finished <= selftest_done;
    end
  end

  assign program_begin = (run_state == RUN_SELFTEST) & selftest_finished & ~selftest_fail;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_state      <= RUN_IDLE;
      run_start      <= 1'b0;
      selftest_start <= 1'b0;
      run_finish     <= 1'b0;
      run_ok         <= 1'b0;
      done           <= 1'b0;
      aborted        <= 1'b0;
      bad_seen       <= 1'b0;
      bad_refresh    <= 1'b0;
    end else begin
      run_start      <= 1'b0;
      selftest_start <= 1'b0;
      run_finish     <= 1'b0;

      if (abort_request & (run_state != RUN_IDLE) & (run_state != RUN_FINISH) & (run_state != RUN_COMMIT)) begin
        aborted <= 1'b1;
      end

      if (bad_instruction) begin
        bad_seen <= 1'b1;
      end

      case (run_state)
        RUN_IDLE: begin
          if (start_taken) begin
            run_state   <= RUN_WAIT_MAPS;
            done        <= 1'b0;
            aborted     <= 1'b0;
            bad_seen    <= 1'b0;
            bad_refresh <= 1'b0;
          end
        end
        RUN_WAIT_MAPS: begin
          // A refused run still clears the lanes' run state, as every start
          // does, and then ends without the self-test.
          if (lanes_idle & ~drain_active) begin
            run_start <= 1'b1;
            if (refresh_refused) begin
              run_state   <= RUN_IDLE;
              done        <= 1'b1;
              bad_refresh <= 1'b1;
            end else begin
              run_state      <= RUN_SELFTEST;
              selftest_start <= 1'b1;
            end
          end
        end
        RUN_SELFTEST: begin
          if (selftest_finished) begin
            if (selftest_fail) begin
              run_state <= RUN_IDLE;
              done      <= 1'b1;
            end else begin
              run_state <= RUN_PROGRAM;
            end
          end
        end
        RUN_PROGRAM: begin
          if (stop_cycle | program_end) begin
            run_state <= RUN_FLUSH;
          end
        end
        RUN_FLUSH: begin
          if (quiet & ~stop_cycle) begin
            run_state <= RUN_DRAIN;
          end
        end
        RUN_DRAIN: begin
          if (&tags_empty | lost) begin
            run_state <= RUN_FINISH;
          end
        end
        RUN_FINISH: begin
          run_state  <= RUN_COMMIT;
          run_finish <= 1'b1;
          run_ok     <= ~aborted & ~lost & ~bad_seen;
        end
        default: begin
          if (&lane_done & ~run_finish) begin
            run_state <= RUN_IDLE;
            done      <= 1'b1;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Drain after core reset
  // --------------------------------------------------------------------------

  logic [9:0] drain_count;
  logic       rebuild;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b1;
      drain_count  <= 10'd1;
    end else if (drain_active) begin
      drain_count <= drain_count + 10'd1;
      if (drain_count == cfg_drain_cycles) begin
        drain_active <= 1'b0;
      end
    end
  end

  // The lanes hold map_busy from reset until their used-spare rebuild ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      rebuild <= 1'b1;
    end else if (lanes_idle) begin
      rebuild <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign busy                   = (run_state != RUN_IDLE) | drain_active | ~lanes_idle;
  assign status_selftest        = ((run_state == RUN_WAIT_MAPS) & ~refresh_refused) | (run_state == RUN_SELFTEST);
  assign status_run             = running_program;
  assign status_drain           = (run_state == RUN_DRAIN) | drain_active;
  assign status_done            = done;
  assign status_bad_instruction = bad_seen;
  assign status_aborted         = aborted;
  assign status_rebuild         = rebuild & ~lanes_idle;
  assign status_bad_refresh     = bad_refresh;

endmodule
