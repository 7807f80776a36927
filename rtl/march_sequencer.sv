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
  localparam logic [1:0] SUB_REFRESH = 2'b10;

  localparam int SLOTS = 4;
  localparam int BANKS = 16;
  localparam int REFRESH_WINDOWS = 4;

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
  logic [6:0]  act_to_act;
  logic [6:0]  precharge_to_act;
  logic [6:0]  late_precharge_to_act;
  logic [6:0]  late_write_precharge_to_act;
  logic [6:0]  late_write_recovery;
  logic [6:0]  write_precharge_sum;
  logic [5:0]  read_to_write;
  logic [5:0]  write_to_read;
  logic [15:0] refresh_interval;
  logic [9:0]  refresh_cycle;
  logic        refresh_on;

  logic        start_taken;

  assign start_taken         = start_request & (run_state == RUN_IDLE);
  assign write_precharge_sum = {1'b0, cfg_t_wr} + {1'b0, cfg_t_rp};

  // Activate timing counts from ACT1, two slots before the ACT3 that the
  // rules name, so two cycles are added once here. tRRD runs from ACT3 to
  // the next ACT1. Column commands reach the bank timers a cycle late, so
  // their values are one cycle short.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_lane_enable        <= 2'b11;
      run_address_low        <= '0;
      run_address_high       <= '1;
      run_seed               <= 32'd1;
      run_read_timeout       <= 16'd1024;
      run_tsv_threshold      <= 16'd64;
      act_to_column          <= 7'd14;
      act_to_precharge       <= 7'd30;
      act_to_act             <= 7'd6;
      precharge_to_act       <= 7'd12;
      late_precharge_to_act       <= 7'd11;
      late_write_precharge_to_act <= 7'd25;
      late_write_recovery         <= 7'd13;
      read_to_write          <= 6'd4;
      write_to_read          <= 6'd8;
      refresh_interval       <= 16'd68;
      refresh_cycle          <= 10'd180;
      refresh_on             <= 1'b1;
    end else if (start_taken) begin
      run_lane_enable        <= cfg_lane_enable;
      run_address_low        <= cfg_address_low;
      run_address_high       <= cfg_address_high;
      run_seed               <= cfg_seed;
      run_read_timeout       <= cfg_read_timeout;
      run_tsv_threshold      <= cfg_tsv_threshold;
      act_to_column          <= {1'b0, cfg_t_rcd} + 7'd2;
      act_to_precharge       <= {1'b0, cfg_t_ras} + 7'd2;
      act_to_act             <= {1'b0, cfg_t_rrd} + 7'd2;
      precharge_to_act       <= {1'b0, cfg_t_rp};
      late_precharge_to_act       <= (cfg_t_rp == 6'd0) ? 7'd0 : {1'b0, cfg_t_rp} - 7'd1;
      late_write_precharge_to_act <= (write_precharge_sum == 7'd0) ? 7'd0 : write_precharge_sum - 7'd1;
      late_write_recovery         <= (cfg_t_wr == 6'd0) ? 7'd0 : {1'b0, cfg_t_wr} - 7'd1;
      read_to_write          <= cfg_t_rtw;
      write_to_read          <= cfg_t_wtr;
      refresh_interval       <= cfg_refresh_interval;
      refresh_cycle          <= cfg_t_rfc;
      refresh_on             <= (cfg_refresh_interval != 16'd0);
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
  // Segment queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  sid;
    logic [3:0]  bank;
    logic [15:0] bank_select;
    logic [15:0] row;
    logic [5:0]  column;
    logic        column_fast;
    logic        down;
    logic [7:0]  operations;
    logic [1:0]  last_op;
    logic [2:0]  code;
  } segment_t;

  // Slot 0 is the head, whose columns are being issued. Valid slots and
  // slots with their row activated each form a prefix of the queue, and a
  // pop shifts every slot down by one, so the head is read without a mux.
  segment_t         slot[SLOTS];
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_opened;
  logic             queue_empty;

  assign queue_empty = ~slot_valid[0];

  // Element being swept
  logic [7:0] element_operations;
  logic [1:0] element_last_op;
  logic [2:0] element_code;
  logic       element_down;
  logic       element_start;
  logic       element_order;
  logic       element_down_next;

  logic        segment_valid;
  logic        segment_column_fast;
  logic [1:0]  segment_sid;
  logic [3:0]  segment_bank;
  logic [15:0] segment_row;
  logic [5:0]  segment_column;
  logic        segment_push;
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
    .segment_taken       (segment_push),
    .segment_valid       (segment_valid),
    .segment_column_fast (segment_column_fast),
    .segment_sid         (segment_sid),
    .segment_bank        (segment_bank),
    .segment_row         (segment_row),
    .segment_column      (segment_column)
  );

  assign segment_push = segment_valid & ~slot_valid[SLOTS-1] & ~stop_request;

  always_comb begin
    incoming.sid         = segment_sid;
    incoming.bank        = segment_bank;
    incoming.bank_select = 16'd1 << segment_bank;
    incoming.row         = segment_row;
    incoming.column      = segment_column;
    incoming.column_fast = segment_column_fast;
    incoming.down        = element_down;
    incoming.operations  = element_operations;
    incoming.last_op     = element_last_op;
    incoming.code        = element_code;
  end

  // --------------------------------------------------------------------------
  // Column issue for the head segment
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] bank_open;
  logic [1:0]       bank_sid[BANKS];
  logic [BANKS-1:0] close_pending;
  logic [BANKS-1:0] act_expired;
  logic [BANKS-1:0] precharge_expired;
  logic             read_to_write_expired;
  logic             write_to_read_expired;
  logic             act_to_act_expired;

  logic [1:0] op_index;
  logic [5:0] column;
  logic       column_fresh;

  segment_t    head;
  logic        head_valid;
  logic        head_ready;
  logic        head_precharge_ok;
  logic [5:0]  column_start;
  logic [5:0]  column_end;
  logic [5:0]  access_column;
  logic        op_write;
  logic        op_polarity;
  logic        op_last;
  logic        segment_last;
  logic        tag_block;
  logic        turnaround_ok;
  logic        issue;
  logic        auto_precharge;
  logic        write_to_head_bank;
  logic [27:0] access_address;
  logic [5:0]  next_column;

  assign head              = slot[0];
  assign head_valid        = slot_valid[0] & slot_opened[0];
  assign head_ready        = |(head.bank_select & act_expired);
  assign head_precharge_ok = |(head.bank_select & precharge_expired);
  assign column_start      = head.down ? run_address_high[5:0] : run_address_low[5:0];
  assign column_end        = head.down ? run_address_low[5:0] : run_address_high[5:0];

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
  assign issue          = head_valid & head_ready & turnaround_ok & ~stop_request;
  // Auto-precharge needs tRAS met in the cycle of the column command itself,
  // also for a WRA whose precharge only counts tWR later. A last access that
  // comes too early goes out plain, and its bank gets a PRE in a free row slot.
  // A write to the head bank in the cycle before has not yet reached its
  // bank timer, so it also holds off auto-precharge.
  assign auto_precharge = segment_last & head_precharge_ok & ~write_to_head_bank;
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

  // Refresh state
  logic [5:0]  refresh_pair;
  logic [2:0]  refresh_pending;
  logic        refresh_due;
  logic [REFRESH_WINDOWS-1:0] refresh_window_expired;
  logic [5:0]  refresh_window_pair[REFRESH_WINDOWS];
  logic        refresh_window_free;
  logic [1:0]  refresh_window_pick;

  // Activate in flight
  logic [1:0]  act_phase;
  logic [13:0] act_row;

  // Candidates
  logic             precharge_any;
  logic [3:0]       precharge_bank;
  logic             refresh_bank_closed;
  logic             refresh_ok;
  logic [SLOTS-1:0] open_select;
  segment_t         open_segment;
  logic             open_refresh_blocked;
  logic             open_ok;

  logic             row_precharge;
  logic             row_refresh;
  logic             row_act;

  always_comb begin
    precharge_any  = 1'b0;
    precharge_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (close_pending[b] & precharge_expired[b]) begin
        precharge_any  = 1'b1;
        precharge_bank = 4'(b);
      end
    end
  end

  // A refresh goes to a closed bank. An index held open under another SID
  // leaves this SID's bank closed.
  always_comb begin
    if (bank_open[refresh_pair[3:0]]) begin
      refresh_bank_closed = (bank_sid[refresh_pair[3:0]] != refresh_pair[5:4]);
    end else begin
      refresh_bank_closed = act_expired[refresh_pair[3:0]];
    end
  end

  always_comb begin
    refresh_window_free = 1'b0;
    refresh_window_pick = '0;
    for (int w = REFRESH_WINDOWS - 1; w >= 0; w--) begin
      if (refresh_window_expired[w]) begin
        refresh_window_free = 1'b1;
        refresh_window_pick = 2'(w);
      end
    end
  end

  assign refresh_ok = (refresh_pending != 3'd0) & refresh_bank_closed & refresh_window_free;

  // Rows are opened in queue order, so the candidate is the first slot
  // whose row is not yet activated.
  always_comb begin
    open_segment = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (i == 0) begin
        open_select[i] = slot_valid[i] & ~slot_opened[i];
      end else begin
        open_select[i] = slot_valid[i] & ~slot_opened[i] & slot_opened[i-1];
      end
      if (open_select[i]) begin
        open_segment = open_segment | slot[i];
      end
    end
  end

  // A pending refresh holds off activates to its own bank so that it cannot
  // be starved, and a recent one does so for tRFC.
  always_comb begin
    open_refresh_blocked = (refresh_pending != 3'd0) & (refresh_pair == {open_segment.sid, open_segment.bank});
    for (int w = 0; w < REFRESH_WINDOWS; w++) begin
      if (~refresh_window_expired[w] & (refresh_window_pair[w] == {open_segment.sid, open_segment.bank})) begin
        open_refresh_blocked = 1'b1;
      end
    end
  end

  assign open_ok = (|open_select) & ~|(open_segment.bank_select & bank_open) &
                   (|(open_segment.bank_select & act_expired)) & act_to_act_expired &
                   ~open_refresh_blocked & ~stop_request;

  assign row_precharge = (act_phase == 2'd0) & precharge_any;
  assign row_refresh   = (act_phase == 2'd0) & ~precharge_any & refresh_ok;
  assign row_act       = (act_phase == 2'd0) & ~precharge_any & ~refresh_ok & open_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      act_phase <= '0;
      act_row   <= '0;
    end else if (row_act) begin
      act_phase <= 2'd1;
      act_row   <= open_segment.row[13:0];
    end else if (act_phase == 2'd1) begin
      act_phase <= 2'd2;
    end else begin
      act_phase <= 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Queue update
  // --------------------------------------------------------------------------

  // The next state is formed for both outcomes of the column issue, which
  // settles late, and picked by it at the end.
  logic             pop;
  segment_t         slot_hold[SLOTS];
  segment_t         slot_shift[SLOTS];
  logic [SLOTS-1:0] valid_hold;
  logic [SLOTS-1:0] valid_shift;
  logic [SLOTS-1:0] opened_hold;
  logic [SLOTS-1:0] opened_shift;

  assign pop = issue & segment_last;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic lands_hold;
      logic lands_shift;
      logic above_valid;
      logic above_opened;

      if (i == 0) begin
        lands_hold = segment_push & ~slot_valid[i];
      end else begin
        lands_hold = segment_push & ~slot_valid[i] & slot_valid[i-1];
      end
      slot_hold[i]   = lands_hold ? incoming : slot[i];
      valid_hold[i]  = slot_valid[i] | lands_hold;
      opened_hold[i] = slot_opened[i] | (row_act & open_select[i]);

      if (i == SLOTS - 1) begin
        above_valid     = 1'b0;
        above_opened    = 1'b0;
        slot_shift[i]   = incoming;
      end else begin
        above_valid   = slot_valid[i+1];
        above_opened  = slot_opened[i+1] | (row_act & open_select[i+1]);
        slot_shift[i] = slot[i+1];
      end
      lands_shift = segment_push & ~above_valid & slot_valid[i];
      if (lands_shift) begin
        slot_shift[i] = incoming;
      end
      valid_shift[i]  = above_valid | lands_shift;
      opened_shift[i] = above_opened;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | stop_cycle) begin
      slot_valid  <= '0;
      slot_opened <= '0;
    end else if (pop) begin
      slot_valid  <= valid_shift;
      slot_opened <= opened_shift;
    end else begin
      slot_valid  <= valid_hold;
      slot_opened <= opened_hold;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (reset) begin
        slot[i] <= '0;
      end else if (pop) begin
        slot[i] <= slot_shift[i];
      end else begin
        slot[i] <= slot_hold[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank state and timers
  // --------------------------------------------------------------------------

  logic             issue_read;
  logic             issue_write;
  logic             event_close;
  logic             event_write;
  logic             event_plain_last;
  logic [BANKS-1:0] event_bank;

  assign issue_read  = issue & ~op_write;
  assign issue_write = issue & op_write;

  // Column commands update the bank state one cycle late, which keeps the
  // column issue decision out of the bank timer paths. A bank closed by an
  // auto-precharge therefore looks open for one more cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_close      <= 1'b0;
      event_write      <= 1'b0;
      event_plain_last <= 1'b0;
      event_bank       <= '0;
    end else begin
      event_close      <= issue & auto_precharge;
      event_write      <= issue_write;
      event_plain_last <= issue & segment_last & ~auto_precharge;
      event_bank       <= head.bank_select;
    end
  end

  assign write_to_head_bank = event_write & |(event_bank & head.bank_select);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic opens;
    logic closes_by_column;
    logic closes_by_precharge;
    logic plain_last;
    logic open_next;
    logic act_load;
    logic [6:0] act_value;

    assign opens               = row_act & open_segment.bank_select[b];
    assign closes_by_column    = event_close & event_bank[b];
    assign closes_by_precharge = row_precharge & (precharge_bank == 4'(b));
    assign plain_last          = event_plain_last & event_bank[b];
    assign open_next           = opens | (bank_open[b] & ~closes_by_column & ~closes_by_precharge);

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_open[b]     <= 1'b0;
        bank_sid[b]      <= '0;
        close_pending[b] <= 1'b0;
      end else begin
        bank_open[b]     <= open_next;
        close_pending[b] <= open_next & (close_pending[b] | plain_last | stop_cycle);
        if (opens) begin
          bank_sid[b] <= open_segment.sid;
        end
      end
    end

    always_comb begin
      act_load  = opens | closes_by_column | closes_by_precharge;
      act_value = precharge_to_act;
      if (opens) begin
        act_value = act_to_column;
      end else if (closes_by_column & event_write) begin
        act_value = late_write_precharge_to_act;
      end else if (closes_by_column) begin
        act_value = late_precharge_to_act;
      end
    end

    // tRCD after an activate, tRP after a precharge (tWR plus tRP after a WRA)
    countdown_timer #(.WIDTH(7)) u_act_timer (
      .clk     (clk),
      .reset   (reset),
      .load    (act_load),
      .extend  (1'b0),
      .value   (act_value),
      .expired (act_expired[b])
    );

    // Earliest precharge, tRAS after the activate and tWR after every write
    countdown_timer #(.WIDTH(7)) u_precharge_timer (
      .clk     (clk),
      .reset   (reset),
      .load    (opens),
      .extend  (event_write & event_bank[b]),
      .value   (opens ? act_to_precharge : late_write_recovery),
      .expired (precharge_expired[b])
    );
  end

  countdown_timer #(.WIDTH(6)) u_read_to_write (
    .clk     (clk),
    .reset   (reset),
    .load    (issue_read),
    .extend  (1'b0),
    .value   (read_to_write),
    .expired (read_to_write_expired)
  );

  countdown_timer #(.WIDTH(6)) u_write_to_read (
    .clk     (clk),
    .reset   (reset),
    .load    (issue_write),
    .extend  (1'b0),
    .value   (write_to_read),
    .expired (write_to_read_expired)
  );

  countdown_timer #(.WIDTH(7)) u_act_to_act (
    .clk     (clk),
    .reset   (reset),
    .load    (row_act),
    .extend  (1'b0),
    .value   (act_to_act),
    .expired (act_to_act_expired)
  );

  // --------------------------------------------------------------------------
  // Refresh
  // --------------------------------------------------------------------------

  logic       refresh_running;
  logic [7:0] refresh_count_low;
  logic [7:0] refresh_count_high;
  logic       refresh_carry;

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

  always_ff @(posedge clk) begin
    if (reset | ~running_program) begin
      refresh_pending <= '0;
      refresh_pair    <= '0;
    end else begin
      if (row_refresh) begin
        refresh_pair <= refresh_pair + 6'd1;
      end

      if (refresh_due & ~row_refresh & (refresh_pending != 3'd7)) begin
        refresh_pending <= refresh_pending + 3'd1;
      end else if (~refresh_due & row_refresh) begin
        refresh_pending <= refresh_pending - 3'd1;
      end
    end
  end

  for (genvar w = 0; w < REFRESH_WINDOWS; w++) begin : g_refresh_window
    logic taken;

    assign taken = row_refresh & (refresh_window_pick == 2'(w));

    always_ff @(posedge clk) begin
      if (reset) begin
        refresh_window_pair[w] <= '0;
      end else if (taken) begin
        refresh_window_pair[w] <= refresh_pair;
      end
    end

    countdown_timer #(.WIDTH(10)) u_refresh_cycle (
      .clk     (clk),
      .reset   (reset),
      .load    (taken),
      .extend  (1'b0),
      .value   (refresh_cycle),
      .expired (refresh_window_expired[w])
    );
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
    if (act_phase == 2'd1) begin
      row_slot_next = {ROW_ACT23, act_row[13:6]};
    end else if (act_phase == 2'd2) begin
      row_slot_next = {ROW_ACT23, act_row[5:0], 2'b00};
    end else if (row_precharge) begin
      row_slot_next = {ROW_PRE, SUB_PRE, bank_sid[precharge_bank], precharge_bank};
    end else if (row_refresh) begin
      row_slot_next = {ROW_PRE, SUB_REFRESH, refresh_pair};
    end else if (row_act) begin
      row_slot_next = {ROW_ACT1, open_segment.sid, open_segment.bank, open_segment.row[15:14]};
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

  assign quiet = ~segment_valid & queue_empty & (act_phase == 2'd0) & ~|bank_open;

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

  assign bad_instruction = (run_state == RUN_PROGRAM) & (fetch_state == FETCH_DECODE) & opcode[2];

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
