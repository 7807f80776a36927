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
  localparam int REFRESH_GROUPS = 4;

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
  logic [9:0]  refresh_group_span;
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
      refresh_group_span          <= 10'd90;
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
      refresh_group_span          <= (cfg_t_rfc < 10'd2) ? 10'd1 : (cfg_t_rfc + 10'd1) >> 1;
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
  logic        refresh_blocked;
  logic [6:0]  refresh_inflight;

  // Activate in flight
  logic [1:0]  act_phase;
  logic [13:0] act_row;

  // Candidates
  logic             precharge_any;
  logic             row_free;
  logic [3:0]       precharge_bank;
  logic             refresh_bank_closed;
  logic             refresh_ok;
  logic             open_ok;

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

  // A refresh goes to a closed bank, tRP after its precharge. The bank
  // timers count per bank index, for the SID that last opened it, so an
  // index opened under another SID since leaves this SID's bank closed.
  // The bank of the refresh is kept one-hot beside refresh_pair, and the
  // SID compare is registered for the SID of the next cycle's refresh. It
  // sees an activate a cycle late, while ACT2 holds the row slot anyway.
  logic [BANKS-1:0] refresh_bank_select;
  logic [BANKS-1:0] bank_other_sid;
  logic [BANKS-1:0] bank_closed;
  logic [1:0]       refresh_sid_after;

  assign refresh_sid_after = refresh_pair[5:4] + 2'd1;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        bank_other_sid[b] <= 1'b0;
      end else if (row_refresh & (refresh_pair[3:0] == 4'd15)) begin
        bank_other_sid[b] <= (bank_sid[b] != refresh_sid_after);
      end else begin
        bank_other_sid[b] <= (bank_sid[b] != refresh_pair[5:4]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_closed[b] = bank_other_sid[b] ? prea_settled : (~bank_open[b] & act_expired[b]);
    end
  end

  assign refresh_bank_closed = |(refresh_bank_select & bank_closed);

  // A refresh never waits for a group (see below), and none goes to a pair
  // still within tRFC of its last refresh. The in-flight count also takes a
  // sent refresh a cycle late.
  logic all_pairs_inflight;

  assign all_pairs_inflight = refresh_inflight[6] | (refresh_sent & (refresh_inflight == 7'd63));
  assign refresh_ok         = refresh_waiting & refresh_bank_closed & ~all_pairs_inflight;

  // The candidate's checks against due and recent refreshes are registered,
  // so a new candidate waits one cycle before its activate.
  assign open_ok = segment_valid & ~candidate_new & ~opened_pending & ~queue_full & lookahead_ok &
                   ~|(segment_bank_select & bank_open) & (|(segment_bank_select & act_expired)) &
                   act_to_act_expired & ~refresh_blocked & ~stop_request;

  // With tRRD of 2 or more every activate leaves a free row slot after its
  // ACT3, so a PRE yields to a ready ACT1 or REFpb and takes that slot,
  // and the activates keep their spacing. With a shorter tRRD no slot is
  // left over, and the PRE goes first so that it is not starved.
  assign row_free      = (act_phase == 2'd0) & ~prea_active;
  assign row_precharge = row_free & precharge_any & (~act_before_precharge | ~open_ok);
  assign row_refresh   = row_free & ~row_precharge & refresh_ok;
  assign row_act       = row_free & ~(precharge_any & ~act_before_precharge) & ~refresh_ok & open_ok;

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
  // of no account.
  logic issued;

  always_ff @(posedge clk) begin
    if (reset | stop_cycle) begin
      issued       <= 1'b0;
      queued_work  <= '0;
      lookahead_ok <= 1'b1;
    end else begin
      issued       <= issue;
      queued_work  <= queued_work + (push ? {4'd0, element_work} : 13'd0) - {12'd0, issued};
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

  // Refreshes that fall due behind one that waits for its bank are counted,
  // never dropped. The count stays far below its limit, because every due
  // pair is barred from activates and so waits at most for one row visit.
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

  always_ff @(posedge clk) begin
    if (reset | ~running_program) begin
      pending_low         <= '0;
      pending_high        <= '0;
      pending_carry       <= 1'b0;
      pending_borrow      <= 1'b0;
      refresh_sent        <= 1'b0;
      refresh_waiting     <= 1'b0;
      refresh_pair        <= '0;
      refresh_bank_select <= BANKS'(1);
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
      refresh_sent    <= row_refresh;
      refresh_waiting <= row_refresh ? waiting_after : waiting_unless_sent;
      if (row_refresh) begin
        refresh_pair        <= refresh_pair + 6'd1;
        refresh_bank_select <= {refresh_bank_select[BANKS-2:0], refresh_bank_select[BANKS-1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Refreshes within tRFC
  // --------------------------------------------------------------------------

  // Refreshes go out in pair order, so the pairs refreshed less than tRFC
  // ago are the refresh_inflight pairs just behind refresh_pair, starting
  // at refresh_oldest. They are kept in groups: a refresh joins the newest
  // group while that group is younger than half of tRFC, and restarts its
  // tRFC timer, else it opens a new group. A pair is then held for at most
  // half of tRFC more than it must be. Groups open at least half of tRFC
  // apart and live at most that plus tRFC, so at most three live at once
  // and the fourth entry is never needed for a new one.
  logic [5:0]  refresh_oldest;
  logic [6:0]  group_count[REFRESH_GROUPS];
  logic [REFRESH_GROUPS-1:0] group_expired;
  logic [1:0]  group_first;
  logic [1:0]  group_last;
  logic [2:0]  group_used;
  logic [9:0]  group_age;
  logic        group_open;
  logic        group_retire;
  logic [6:0]  group_retire_count;

  assign group_open         = (group_used != 3'd0) & ~group_expired[group_last] & (group_age < refresh_group_span);
  assign group_retire       = (group_used != 3'd0) & group_expired[group_first];
  assign group_retire_count = group_count[group_first];

  always_ff @(posedge clk) begin
    if (reset | ~running_program) begin
      group_first <= '0;
      group_last  <= '0;
      group_used  <= '0;
      group_age   <= '0;
    end else begin
      if (group_retire) begin
        group_first <= group_first + 2'd1;
      end

      if (row_refresh & ~group_open) begin
        group_last <= (group_used == 3'd0) ? group_first : group_last + 2'd1;
        group_age  <= 10'd1;
      end else if (group_age < refresh_group_span) begin
        group_age <= group_age + 10'd1;
      end

      if ((row_refresh & ~group_open) & ~group_retire) begin
        group_used <= group_used + 3'd1;
      end else if (~(row_refresh & ~group_open) & group_retire) begin
        group_used <= group_used - 3'd1;
      end
    end
  end

  // When the ring is empty, the retiring pointer already points at the
  // entry that the next group takes.
  for (genvar g = 0; g < REFRESH_GROUPS; g++) begin : g_refresh_group
    logic joins;
    logic opens_here;

    assign joins      = row_refresh & group_open & (group_last == 2'(g));
    assign opens_here = row_refresh & ~group_open &
                        (((group_used == 3'd0) & (group_first == 2'(g))) |
                         ((group_used != 3'd0) & (group_last + 2'd1 == 2'(g))));

    always_ff @(posedge clk) begin
      if (reset) begin
        group_count[g] <= '0;
      end else if (opens_here) begin
        group_count[g] <= 7'd1;
      end else if (joins) begin
        group_count[g] <= group_count[g] + 7'd1;
      end
    end

    countdown_timer #(.WIDTH(10)) u_refresh_cycle (
      .clk          (clk),
      .reset        (reset | ~running_program),
      .load         (opens_here | joins),
      .load_value   (refresh_cycle),
      .extend       (1'b0),
      .extend_value (10'd0),
      .expired      (group_expired[g])
    );
  end

  always_ff @(posedge clk) begin
    if (reset | ~running_program) begin
      refresh_oldest   <= '0;
      refresh_inflight <= '0;
    end else begin
      if (group_retire) begin
        refresh_oldest <= refresh_oldest + group_retire_count[5:0];
      end

      if (group_retire) begin
        refresh_inflight <= refresh_inflight + {6'd0, refresh_sent} - group_retire_count;
      end else if (refresh_sent) begin
        refresh_inflight <= refresh_inflight + 7'd1;
      end
    end
  end

  // No ACT1 goes to a pair whose refresh is due or was sent less than tRFC
  // ago. Those pairs form one run from refresh_oldest, whose length is
  // registered together with the check of the candidate. The refresh that
  // falls due in this cycle is counted in already. A sent refresh moves
  // from the pending count to the in-flight count in one step, so the sum
  // is exact.
  logic [5:0] candidate_offset;
  logic [6:0] pending_capped;
  logic [7:0] barred_length;

  assign candidate_offset = {segment_sid, segment_bank} - refresh_oldest;
  assign pending_capped   = pending_small ? {1'b0, pending_low} : 7'd64;
  assign barred_length    = {1'b0, refresh_inflight} + {1'b0, pending_capped} + {7'd0, refresh_due};

  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_blocked <= 1'b0;
    end else begin
      refresh_blocked <= refresh_running & (barred_length > {2'b0, candidate_offset});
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

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  logic done;
  logic selftest_finished;
  logic aborted;
  logic bad_seen;
  logic lanes_idle;

  assign lanes_idle = ~|map_busy;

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
            run_state <= RUN_WAIT_MAPS;
            done      <= 1'b0;
            aborted   <= 1'b0;
            bad_seen  <= 1'b0;
          end
        end
        RUN_WAIT_MAPS: begin
          if (lanes_idle & ~drain_active) begin
            run_state      <= RUN_SELFTEST;
            run_start      <= 1'b1;
            selftest_start <= 1'b1;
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
  assign status_selftest        = (run_state == RUN_WAIT_MAPS) | (run_state == RUN_SELFTEST);
  assign status_run             = running_program;
  assign status_drain           = (run_state == RUN_DRAIN) | drain_active;
  assign status_done            = done;
  assign status_bad_instruction = bad_seen;
  assign status_aborted         = aborted;
  assign status_rebuild         = rebuild;

endmodule
