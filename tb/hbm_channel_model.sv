// ============================================================================
// hbm_channel_model.sv
// PHY and HBM3 pseudo-channel model with fault injection
// ============================================================================

module hbm_channel_model #(
  parameter int LANE = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         wclk,
  input  logic [23:0]  wr_cmd,
  input  logic [143:0] wr_data,
  input  logic         rclk,
  output logic         rd_valid,
  output logic [143:0] rd_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import runnel_tb_pkg::*;

  // core outputs reach their reset values within this many cycles
  localparam int RESET_REACH = 4;
  // outstanding refreshes at which postponing ends
  localparam int POSTPONE_LIMIT = 24;

  // --------------------------------------------------------------------------
  // Settings written by the testbench
  // --------------------------------------------------------------------------

  bit     checking;       // set once the first core reset has acted
  bit     trace;          // print every command
  bit     expect_idle;    // no command may appear
  bit     run_armed;      // a start was written, the program has not begun
  bit     check_closing;  // each row closed by RDA or WRA where allowed, else by the first free PRE
  real    period_ns;
  int     latency;
  int     t_rcd;
  int     t_rp;
  int     t_ras;
  int     t_wr;
  int     t_rtw;
  int     t_wtr;
  int     t_rrd;
  int     t_rfc;
  int     refi;

  fault_t faults [$];
  longint drop_read;      // read number to lose, -1 none

  // --------------------------------------------------------------------------
  // Observed traffic
  // --------------------------------------------------------------------------

  column_event_t  events [$];
  refresh_event_t refreshes [$];
  return_t        returns [$];
  int             log_generation;
  longint         reads_issued;
  int             words_returned;
  int             spurious_sent;
  int             unwritten_reads;
  longint         max_open_cycles;
  longint         max_refresh_lateness;
  int             max_outstanding;
  int             refreshes_at_limit;
  int             refreshes_after_tie;
  int             refreshes_after_hold;
  int             closings_checked;
  limit_crossing_t crossings [$];
  longint         program_start_cycle;
  int             errors;

  logic [143:0] memory [logic [27:0]];

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------

  localparam longint LONG_AGO = -64'sd1000000;

  longint cycle;
  longint reset_cycle;
  bit     bank_open [4][16];
  bit     bank_activating [4][16];
  int     bank_row [4][16];
  longint act3_cycle [4][16];
  longint precharge_cycle [4][16];
  longint write_cycle [4][16];
  longint refresh_cycle [4][16];
  longint column_cycle [4][16];
  bit     column_write [4][16];
  bit     column_auto [4][16];
  longint last_read_cycle;
  longint last_write_cycle;
  longint last_act3_cycle;
  int     last_act3_sid;
  int     last_act3_bank;

  int          act_phase;
  int          act_sid;
  int          act_bank;
  logic [15:0] act_row;

  bit     program_started;
  longint last_column_cycle;
  int     missed_refresh;
  longint missed_cycles [$];
  string  missed_texts [$];
  bit     prea_seen [4];
  bit     act_seen;
  int     refresh_count;
  int     bank_last_sid [16];
  int     last_precharge_pair;
  bit     last_precharge_tie;
  int     column_precharge_pair;
  int     row_precharge_pair;

  // row slot of recent cycles, and the state at the latest cycle in which
  // the 24th outstanding refresh fell due
  localparam int HISTORY = 4096;
  int     row_kind [HISTORY];
  bit     crossing_open;
  longint crossing_cycle;
  int     crossing_row;
  bit     crossing_busy [4][16];
  longint crossing_precharge [4][16];
  longint crossing_refresh [4][16];
  bit     crossing_owed [4][16];
  longint crossing_act3_cycle;
  int     crossing_act3_sid;
  int     crossing_act3_bank;
  int     previous_outstanding;

  logic [143:0] previous_wr_data;
  bit           previous_wr_valid;
  int           wclk_edges;
  int           wclk_edges_seen;

  int reported [string];

  // prints the first few of each kind of violation, counts all; the kind
  // is the text without its numbers
  task automatic report(string text, string kind = "");
    if (kind == "")
      for (int i = 0; i < text.len(); i++)
        if (!(text[i] inside {["0":"9"]}))
          kind = {kind, text.substr(i, i)};
    errors++;
    if (!reported.exists(kind))
      reported[kind] = 0;
    reported[kind]++;
    if (reported[kind] <= 3)
      $display("BENCH FAIL: %t lane %0d HBM model: %s", $realtime, LANE, text);
  endtask

  task automatic reset_banks();
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 16; b++) begin
        bank_open[s][b]       = 0;
        bank_activating[s][b] = 0;
        bank_row[s][b]        = 0;
        act3_cycle[s][b]      = LONG_AGO;
        precharge_cycle[s][b] = LONG_AGO;
        write_cycle[s][b]     = LONG_AGO;
        refresh_cycle[s][b]   = LONG_AGO;
        column_cycle[s][b]    = LONG_AGO;
        column_write[s][b]    = 0;
        column_auto[s][b]     = 0;
      end
    last_read_cycle   = LONG_AGO;
    last_write_cycle  = LONG_AGO;
    last_act3_cycle   = LONG_AGO;
    last_act3_sid     = -1;
    last_act3_bank    = -1;
    act_phase         = 0;
    previous_wr_valid = 0;
  endtask

  // clears the traffic record, kept between runs otherwise
  task automatic clear_log();
    log_generation++;
    events.delete();
    refreshes.delete();
    reads_issued         = 0;
    words_returned       = 0;
    spurious_sent        = 0;
    unwritten_reads      = 0;
    max_open_cycles      = 0;
    max_refresh_lateness = 0;
    max_outstanding      = 0;
    refreshes_at_limit   = 0;
    refreshes_after_tie  = 0;
    refreshes_after_hold = 0;
    crossings.delete();
    crossing_open        = 0;
    previous_outstanding = 0;
    last_precharge_pair  = -1;
    last_precharge_tie   = 0;
    program_started      = 0;
    program_start_cycle  = -1;
    act_seen             = 0;
    refresh_count        = 0;
    last_column_cycle    = LONG_AGO;
    missed_refresh       = -1;
    missed_cycles.delete();
    missed_texts.delete();
    for (int s = 0; s < 4; s++)
      prea_seen[s] = 0;
    for (int b = 0; b < 16; b++)
      bank_last_sid[b] = -1;
  endtask

  task automatic clear_faults();
    faults.delete();
    drop_read = -1;
  endtask

  task automatic add_fault(int kind, logic [27:0] address, int bit_index, bit value,
                           logic [143:0] mask = '0);
    fault_t f;
    if (kind == FAULT_LOST) begin
      drop_read = longint'(address);
      return;
    end
    f.kind      = kind;
    f.address   = address;
    f.bit_index = bit_index;
    f.value     = value;
    f.mask      = mask;
    faults.push_back(f);
  endtask

  // mode 0 or 1 sticks the bit at that value, 2 inverts it
  task automatic add_cell_fault(logic [27:0] address, int bit_index, int mode);
    add_fault((mode == 2) ? FAULT_CELL_FLIP : FAULT_CELL, address, bit_index, mode[0]);
  endtask

  task automatic add_row_fault(int sid, int bank, int row, logic [143:0] mask);
    add_fault(FAULT_ROW_FLIP, make_address(sid, bank, row, 0), 0, 0, mask);
  endtask

  task automatic add_dead_pin(int pin, int mode);
    add_fault((mode == 2) ? FAULT_PIN_FLIP : FAULT_PIN, '0, pin, mode[0]);
  endtask

  task automatic set_timing(logic [31:0] timing0, logic [31:0] timing1, logic [31:0] refresh);
    t_rcd = int'(timing0[5:0]);
    t_rp  = int'(timing0[13:8]);
    t_ras = int'(timing0[21:16]);
    t_wr  = int'(timing0[29:24]);
    t_rtw = int'(timing1[5:0]);
    t_wtr = int'(timing1[13:8]);
    t_rrd = int'(timing1[21:16]);
    t_rfc = int'(refresh[25:16]);
    refi  = int'(refresh[15:0]);
  endtask

  // a word with no read behind it, sent as soon as possible
  task automatic inject_spurious();
    return_t r;
    r.due_ns     = $realtime;
    r.index      = -1;
    r.generation = log_generation;
    r.data       = random_word();
    returns.push_back(r);
  endtask

  function automatic logic [143:0] random_word();
    logic [143:0] w;
    for (int k = 0; k < 5; k++)
      w[32 * k +: 32] = $urandom;
    return w;
  endfunction

  // later faults win where they overlap
  function automatic logic [143:0] apply_faults(logic [27:0] address, logic [143:0] word);
    logic [143:0] w;
    w = word;
    foreach (faults[i]) begin
      case (faults[i].kind)
        FAULT_CELL:
          if (faults[i].address == address)
            w[faults[i].bit_index] = faults[i].value;
        FAULT_CELL_FLIP:
          if (faults[i].address == address)
            w[faults[i].bit_index] = ~w[faults[i].bit_index];
        FAULT_ROW:
          if (faults[i].address[27:6] == address[27:6])
            w[faults[i].bit_index] = faults[i].value;
        FAULT_ROW_FLIP:
          if (faults[i].address[27:6] == address[27:6])
            w = w ^ faults[i].mask;
        FAULT_PIN:
          for (int beat = 0; beat < 4; beat++)
            w[36 * beat + faults[i].bit_index] = faults[i].value;
        FAULT_PIN_FLIP:
          for (int beat = 0; beat < 4; beat++)
            w[36 * beat + faults[i].bit_index] = ~w[36 * beat + faults[i].bit_index];
        default: ;
      endcase
    end
    return w;
  endfunction

  initial begin
    checking        = 0;
    trace           = $test$plusargs("trace_commands");
    expect_idle     = 1;
    run_armed       = 0;
    check_closing   = 0;
    closings_checked = 0;
    period_ns       = 0.888;
    latency         = 24;
    rd_valid        = 1'b0;
    rd_data         = '0;
    errors          = 0;
    log_generation  = 0;
    cycle           = 0;
    reset_cycle     = LONG_AGO;
    wclk_edges      = 0;
    wclk_edges_seen = 0;
    set_timing(RESET_TIMING0, RESET_TIMING1, RESET_REFRESH);
    clear_faults();
    clear_log();
    reset_banks();
  end

  // --------------------------------------------------------------------------
  // Clock and reset bookkeeping
  // --------------------------------------------------------------------------

  always @(posedge clk_core)
    cycle++;

  always @(posedge wclk)
    wclk_edges++;

  // Banks stay as they are across a core reset, as in the DRAM; only an
  // activate cut short is dropped, and each run starts with PREA.
  always @(negedge rst_core_n) begin
    reset_cycle = cycle;
    run_armed   = 0;
    expect_idle = 1;
  end

  // --------------------------------------------------------------------------
  // Precharge and activate rules
  // --------------------------------------------------------------------------

  task automatic close_bank(int sid, int bank, longint at_cycle, string what);
    if (!bank_open[sid][bank])
      return;
    if (at_cycle - act3_cycle[sid][bank] < t_ras)
      report($sformatf("%s sid %0d bank %0d %0d cycles after ACT3, tRAS %0d", what, sid, bank,
                       at_cycle - act3_cycle[sid][bank], t_ras));
    if (at_cycle - write_cycle[sid][bank] < t_wr)
      report($sformatf("%s sid %0d bank %0d %0d cycles after WR, tWR %0d", what, sid, bank,
                       at_cycle - write_cycle[sid][bank], t_wr));
    if (at_cycle - act3_cycle[sid][bank] > max_open_cycles)
      max_open_cycles = at_cycle - act3_cycle[sid][bank];
    bank_open[sid][bank]       = 0;
    precharge_cycle[sid][bank] = at_cycle;
  endtask

  // refreshes fallen due and not yet sent
  function automatic int refreshes_outstanding();
    if (!program_started || refi == 0)
      return 0;
    return int'((cycle - program_start_cycle) / refi) - refresh_count;
  endfunction

  function automatic bit pair_outstanding(int pair, int outstanding);
    return outstanding >= 64 || (pair - refresh_count % 64 + 64) % 64 < outstanding;
  endfunction

  function automatic bit bank_closed(int sid, int bank);
    return !bank_open[sid][bank] && !bank_activating[sid][bank] && cycle - precharge_cycle[sid][bank] >= t_rp;
  endfunction

  // An idle bank index was last opened under another SID, or not at all
  // since the PREA. The oldest refresh goes to such a bank, right behind
  // the latest precharge when that was its own pair, or once postponed to
  // the limit.
  function automatic string release_reason(int sid, int bank, int outstanding);
    if (bank_last_sid[bank] != sid)
      return "idle";
    if (last_precharge_pair == 16 * sid + bank)
      return "behind its precharge";
    if (outstanding >= POSTPONE_LIMIT)
      return "at the limit";
    return "";
  endfunction

  function automatic int row_slot_kind(logic [23:0] command);
    case (command[23:22])
      ROP_NOP:   return ROW_NOP;
      ROP_ACT1:  return ROW_ACT1;
      ROP_ACT23: return ROW_ACT23;
      default:
        case (command[21:20])
          SUB_PRE:   return ROW_PRE;
          SUB_PREA:  return ROW_PREA;
          SUB_REFPB: return ROW_REFPB;
          default:   return ROW_OTHER;
        endcase
    endcase
  endfunction

  // state at the start of a cycle in which the 24th outstanding refresh
  // falls due
  task automatic open_crossing(int outstanding);
    crossing_open       = 1;
    crossing_cycle      = cycle;
    crossing_row        = ROW_NOP;
    crossing_act3_cycle = last_act3_cycle;
    crossing_act3_sid   = last_act3_sid;
    crossing_act3_bank  = last_act3_bank;
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 16; b++) begin
        crossing_busy[s][b]      = bank_open[s][b] || bank_activating[s][b];
        crossing_precharge[s][b] = precharge_cycle[s][b];
        crossing_refresh[s][b]   = refresh_cycle[s][b];
        crossing_owed[s][b]      = pair_outstanding(16 * s + b, outstanding);
      end
  endtask

  // The first ACT1 after the crossing was ready in its cycle when every
  // rule of section 4.3 allowed it there and the row slot held no part of
  // another activate or a PREA.
  task automatic close_crossing(int sid, int bank);
    limit_crossing_t c;
    c.cycle     = crossing_cycle;
    c.act_cycle = cycle;
    c.sid       = sid;
    c.bank      = bank;
    c.barred    = crossing_owed[sid][bank];
    c.row_kind  = crossing_row;
    c.ready     = crossing_row != ROW_ACT23 && crossing_row != ROW_PREA &&
                  crossing_cycle - crossing_precharge[sid][bank] >= t_rp &&
                  crossing_cycle - crossing_refresh[sid][bank] >= t_rfc &&
                  ((sid == crossing_act3_sid && bank == crossing_act3_bank) ||
                   crossing_cycle - crossing_act3_cycle >= t_rrd);
    for (int s = 0; s < 4; s++)
      if (crossing_busy[s][bank])
        c.ready = 0;
    crossings.push_back(c);
    crossing_open = 0;
  endtask

  // A row closed by PRE: its last access could not carry auto-precharge,
  // and no row slot after tRAS and tWR allowed the PRE went free or, with
  // tRRD of 0 or 1, went to a REFpb or an ACT1 instead.
  task automatic check_precharge_time(int sid, int bank);
    longint last;
    longint allowed;
    int     kind;
    last = column_cycle[sid][bank];
    if (last >= act3_cycle[sid][bank]) begin
      if (!column_write[sid][bank] && !column_auto[sid][bank] && last - act3_cycle[sid][bank] >= t_ras &&
          last - write_cycle[sid][bank] >= t_wr)
        report($sformatf("RD to sid %0d bank %0d in cycle %0d closed by a later PRE, where RDA was allowed", sid,
                         bank, last), "RD where RDA was allowed");
      if (column_write[sid][bank] && !column_auto[sid][bank] && last + t_wr - act3_cycle[sid][bank] >= t_ras)
        report($sformatf("WR to sid %0d bank %0d in cycle %0d closed by a later PRE, where WRA was allowed", sid,
                         bank, last), "WR where WRA was allowed");
    end
    allowed = act3_cycle[sid][bank] + t_ras;
    if (write_cycle[sid][bank] + t_wr > allowed)
      allowed = write_cycle[sid][bank] + t_wr;
    if (last + 1 > allowed)
      allowed = last + 1;
    if (cycle - allowed >= HISTORY)
      allowed = cycle - HISTORY + 1;
    for (longint x = allowed; x < cycle; x++) begin
      kind = row_kind[int'(x % HISTORY)];
      if (kind == ROW_NOP || (t_rrd <= 1 && (kind == ROW_ACT1 || kind == ROW_REFPB))) begin
        report($sformatf("PRE to sid %0d bank %0d %0d cycles after its row slot in cycle %0d (kind %0d), allowed from cycle %0d",
                         sid, bank, cycle - x, x, kind, allowed), "late PRE");
        break;
      end
    end
    closings_checked++;
  endtask

  task automatic activate_first(int sid, int bank);
    int outstanding;
    if (bank_open[sid][bank] || bank_activating[sid][bank])
      report($sformatf("ACT1 to open sid %0d bank %0d", sid, bank));
    for (int s = 0; s < 4; s++)
      if (s != sid && (bank_open[s][bank] || bank_activating[s][bank]))
        report($sformatf("ACT1 sid %0d bank %0d while sid %0d holds that bank index open", sid, bank, s));
    if (cycle - precharge_cycle[sid][bank] < t_rp)
      report($sformatf("ACT1 sid %0d bank %0d %0d cycles after precharge, tRP %0d", sid, bank,
                       cycle - precharge_cycle[sid][bank], t_rp));
    if (cycle - refresh_cycle[sid][bank] < t_rfc)
      report($sformatf("ACT1 sid %0d bank %0d %0d cycles after REFpb, tRFC %0d", sid, bank,
                       cycle - refresh_cycle[sid][bank], t_rfc));
    if ((sid != last_act3_sid || bank != last_act3_bank) && cycle - last_act3_cycle < t_rrd)
      report($sformatf("ACT1 sid %0d bank %0d %0d cycles after ACT3 of another bank, tRRD %0d", sid, bank,
                       cycle - last_act3_cycle, t_rrd));
    outstanding = refreshes_outstanding();
    if (outstanding >= POSTPONE_LIMIT && pair_outstanding(16 * sid + bank, outstanding))
      report($sformatf("ACT1 sid %0d bank %0d while its refresh is outstanding, %0d outstanding", sid, bank,
                       outstanding), "ACT1 to a postponed pair");
    if (crossing_open)
      close_crossing(sid, bank);
    if (!act_seen) begin
      act_seen = 1;
      for (int s = 0; s < 4; s++)
        if (!prea_seen[s])
          report($sformatf("first ACT1 of the run with no PREA to sid %0d before it", s), "no PREA");
    end
    bank_activating[sid][bank] = 1;
    bank_last_sid[bank]        = sid;
  endtask

  task automatic refresh_bank(int sid, int bank);
    longint due;
    int     outstanding;
    string  reason;
    outstanding = 0;
    if (bank_open[sid][bank] || bank_activating[sid][bank])
      report($sformatf("REFpb to open sid %0d bank %0d", sid, bank));
    else if (cycle - precharge_cycle[sid][bank] < t_rp)
      report($sformatf("REFpb sid %0d bank %0d %0d cycles after precharge, tRP %0d", sid, bank,
                       cycle - precharge_cycle[sid][bank], t_rp));
    if (cycle - refresh_cycle[sid][bank] < t_rfc)
      report($sformatf("REFpb sid %0d bank %0d %0d cycles after its last REFpb, tRFC %0d", sid, bank,
                       cycle - refresh_cycle[sid][bank], t_rfc));
    if (!program_started || refi == 0)
      report($sformatf("REFpb to sid %0d bank %0d outside a run with refresh on", sid, bank), "stray refresh");
    else begin
      due         = program_start_cycle + longint'(refresh_count + 1) * refi;
      outstanding = refreshes_outstanding();
      reason      = release_reason(sid, bank, outstanding);
      if (16 * sid + bank != refresh_count % 64)
        report($sformatf("refresh %0d of the run went to sid %0d bank %0d, expected pair %0d", refresh_count + 1,
                         sid, bank, refresh_count % 64));
      else if (cycle < due)
        report($sformatf("refresh %0d sent %0d cycles before it fell due", refresh_count + 1, due - cycle),
               "early refresh");
      else if (reason == "")
        report($sformatf("refresh %0d to sid %0d bank %0d sent with its bank in use, %0d outstanding", refresh_count + 1,
                         sid, bank, outstanding), "refresh not released");
      else if (reason == "at the limit")
        refreshes_at_limit++;
      else if (reason == "behind its precharge" && last_precharge_tie)
        refreshes_after_tie++;
      if (due < refresh_cycle[sid][bank] + t_rfc + (t_rfc + 1) / 2)
        refreshes_after_hold++;
      if (outstanding > max_outstanding)
        max_outstanding = outstanding;
      if (cycle - due > max_refresh_lateness)
        max_refresh_lateness = cycle - due;
      if (trace)
        $display("%t lane %0d cycle %0d REFpb %0d to sid %0d bank %0d, %0d outstanding, %s", $realtime, LANE, cycle,
                 refresh_count + 1, sid, bank, outstanding, reason);
    end
    refresh_count++;
    refresh_cycle[sid][bank] = cycle;
    refreshes.push_back('{cycle, sid, bank, outstanding});
  endtask

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  // The launch flops change on the rising edge, so the word of a cycle is
  // read at the falling edge.
  always @(negedge clk_core) begin
    if (checking) begin
      if (wclk_edges == wclk_edges_seen)
        report("no wclk edge in a clk_core cycle");
      if (!rst_core_n && cycle > reset_cycle + RESET_REACH) begin
        if (wr_cmd !== '0 || wr_data !== '0)
          report($sformatf("command %h or write data not at reset value %0d cycles into a core reset", wr_cmd,
                           cycle - reset_cycle));
        act_phase         = 0;
        previous_wr_valid = 0;
        for (int s = 0; s < 4; s++)
          for (int b = 0; b < 16; b++)
            bank_activating[s][b] = 0;
      end else begin
        column_precharge_pair = -1;
        row_precharge_pair    = -1;
        if (program_started && refi != 0 && !expect_idle &&
            refreshes_outstanding() >= POSTPONE_LIMIT && previous_outstanding < POSTPONE_LIMIT)
          open_crossing(refreshes_outstanding());
        decode_cycle();
        if (crossing_open && crossing_cycle == cycle)
          crossing_row = row_slot_kind(wr_cmd);
        previous_outstanding = refreshes_outstanding();
        if (column_precharge_pair >= 0 || row_precharge_pair >= 0)
          last_precharge_tie = column_precharge_pair >= 0 && row_precharge_pair >= 0;
        if (column_precharge_pair >= 0)
          last_precharge_pair = column_precharge_pair;
        else if (row_precharge_pair >= 0)
          last_precharge_pair = row_precharge_pair;
      end
    end
    row_kind[int'(cycle % HISTORY)] = $isunknown(wr_cmd) ? ROW_OTHER : row_slot_kind(wr_cmd);
    wclk_edges_seen = wclk_edges;
  end

  task automatic decode_cycle();
    logic [13:0]   column;
    logic [9:0]    row_slot;
    logic [2:0]    cop;
    logic [1:0]    rop;
    logic [7:0]    payload;
    int            bank;
    int            sid;
    int            open_count;
    bit            write;
    bit            wrote;
    bit            in_reset;
    column_event_t e;
    return_t       r;
    logic [143:0]  stored;

    column   = wr_cmd[13:0];
    row_slot = wr_cmd[23:14];
    cop      = column[12:10];
    rop      = row_slot[9:8];
    payload  = row_slot[7:0];
    wrote    = 0;
    in_reset = !rst_core_n || cycle <= reset_cycle + RESET_REACH;

    if ($isunknown(wr_cmd)) begin
      report($sformatf("command word unknown: %h", wr_cmd));
      return;
    end
    if (trace && wr_cmd != '0)
      $display("%t lane %0d cycle %0d command %h", $realtime, LANE, cycle, wr_cmd);
    if (wr_cmd != '0 && expect_idle && !in_reset)
      report($sformatf("command %h while the lane is idle", wr_cmd));

    // the program starts with the first command after a start
    if (run_armed && !program_started && wr_cmd != '0 && !in_reset) begin
      program_started     = 1;
      program_start_cycle = cycle;
      run_armed           = 0;
      last_precharge_pair = -1;
      last_precharge_tie  = 0;
    end

    // command word legality
    if (column[13] != ^column[12:0])
      report($sformatf("column slot parity, slot %h", column));
    if (cop == COP_NOP && column != '0)
      report($sformatf("NOP column slot not zero: %h", column));
    if (!(cop inside {COP_NOP, COP_RD, COP_WR, COP_RDA, COP_WRA}))
      report($sformatf("illegal column opcode %b", cop));
    if (rop == ROP_NOP && payload != '0)
      report($sformatf("NOP row slot payload %h", payload));

    // column command
    if (cop inside {COP_RD, COP_WR, COP_RDA, COP_WRA}) begin
      bank       = int'(column[9:6]);
      open_count = 0;
      sid        = 0;
      for (int s = 0; s < 4; s++)
        if (bank_open[s][bank]) begin
          open_count++;
          sid = s;
        end
      if (open_count != 1)
        report($sformatf("column command to bank %0d with %0d open rows", bank, open_count));
      if (open_count > 0 && cycle - act3_cycle[sid][bank] < t_rcd)
        report($sformatf("column command to bank %0d %0d cycles after ACT3, tRCD %0d", bank,
                         cycle - act3_cycle[sid][bank], t_rcd));
      write = (cop == COP_WR || cop == COP_WRA);
      if (write && cycle - last_read_cycle < t_rtw)
        report($sformatf("WR %0d cycles after RD, tRTW %0d", cycle - last_read_cycle, t_rtw));
      if (!write && cycle - last_write_cycle < t_wtr)
        report($sformatf("RD %0d cycles after WR, tWTR %0d", cycle - last_write_cycle, t_wtr));

      last_column_cycle = cycle;
      e.write          = write;
      e.auto_precharge = cop[2];
      e.address        = make_address(sid, bank, bank_row[sid][bank], int'(column[5:0]));
      e.cycle          = cycle;
      e.returned_ns    = -1.0;
      e.dropped        = 0;
      if (write) begin
        if ($isunknown(wr_data))
          report("write data unknown");
        e.data = wr_data;
        memory[e.address] = wr_data;
        last_write_cycle = cycle;
        write_cycle[sid][bank] = cycle;
        wrote = 1;
      end else begin
        if (memory.exists(e.address))
          stored = memory[e.address];
        else begin
          stored = random_word();
          unwritten_reads++;
        end
        e.data = apply_faults(e.address, stored);
        last_read_cycle = cycle;
        if (reads_issued == drop_read)
          e.dropped = 1;
        else begin
          r.due_ns     = $realtime + latency * period_ns;
          r.index      = events.size();
          r.generation = log_generation;
          r.data       = e.data;
          returns.push_back(r);
        end
        reads_issued++;
      end
      if (!in_reset)
        events.push_back(e);

      if (open_count > 0) begin
        column_cycle[sid][bank] = cycle;
        column_write[sid][bank] = write;
        column_auto[sid][bank]  = cop[2];
      end

      // auto-precharge: a WRA closes the bank tWR after its cycle
      if (cop[2] && open_count > 0) begin
        close_bank(sid, bank, write ? cycle + t_wr : cycle, write ? "WRA" : "RDA");
        column_precharge_pair = 16 * sid + bank;
      end
    end

    if (!wrote && previous_wr_valid && !in_reset && wr_data != previous_wr_data)
      report("wr_data changed in a cycle without a write");
    previous_wr_data  = wr_data;
    previous_wr_valid = 1;

    // row slot
    if (act_phase != 0) begin
      if (rop != ROP_ACT23) begin
        if (!in_reset)
          report($sformatf("activate of sid %0d bank %0d cut short after %0d slots", act_sid, act_bank,
                           act_phase));
        bank_activating[act_sid][act_bank] = 0;
        act_phase = 0;
      end else if (act_phase == 1) begin
        act_row[13:6] = payload;
        act_phase = 2;
        return;
      end else begin
        if (payload[1:0] != 2'b00)
          report("ACT3 payload low bits not zero");
        act_row[5:0] = payload[7:2];
        bank_activating[act_sid][act_bank] = 0;
        bank_open[act_sid][act_bank]       = 1;
        bank_row[act_sid][act_bank]        = int'(act_row);
        act3_cycle[act_sid][act_bank]      = cycle;
        write_cycle[act_sid][act_bank]     = LONG_AGO;
        last_act3_cycle = cycle;
        last_act3_sid   = act_sid;
        last_act3_bank  = act_bank;
        act_phase = 0;
        return;
      end
    end

    case (rop)
      ROP_ACT1: begin
        check_refresh_sent();
        act_sid        = int'(payload[7:6]);
        act_bank       = int'(payload[5:2]);
        act_row        = '0;
        act_row[15:14] = payload[1:0];
        activate_first(act_sid, act_bank);
        act_phase = 1;
      end
      ROP_ACT23:
        report("ACT2/ACT3 slot with no ACT1 before it");
      ROP_PRE: begin
        sid  = int'(payload[5:4]);
        bank = int'(payload[3:0]);
        case (payload[7:6])
          SUB_PRE: begin
            if (check_closing && bank_open[sid][bank])
              check_precharge_time(sid, bank);
            close_bank(sid, bank, cycle, "PRE");
            row_precharge_pair = 16 * sid + bank;
          end
          SUB_PREA: begin
            if (bank != 0)
              report("PREA with a bank field other than 0");
            for (int b = 0; b < 16; b++) begin
              close_bank(sid, b, cycle, "PREA");
              precharge_cycle[sid][b] = cycle;
              bank_last_sid[b]        = -1;
            end
            prea_seen[sid] = 1;
          end
          SUB_REFPB: refresh_bank(sid, bank);
          default: report("row slot sub-opcode 11");
        endcase
      end
      default: check_refresh_sent();
    endcase
  endtask

  // The oldest outstanding refresh goes in the first row slot that is
  // free of PREA, ACT2 and ACT3 once its bank is closed and it is
  // released. It takes the slot ahead of an ACT1 at every tRRD. A pair
  // refreshed late can fall due again while it is still barred by its
  // last REFpb, for tRFC and the hold of up to half of tRFC after it.
  task automatic check_refresh_sent();
    int     pair;
    int     outstanding;
    longint due;
    string  reason;
    if (!program_started || refi == 0 || expect_idle)
      return;
    outstanding = refreshes_outstanding();
    if (outstanding <= 0 || missed_refresh == refresh_count)
      return;
    pair   = refresh_count % 64;
    due    = program_start_cycle + longint'(refresh_count + 1) * refi;
    reason = release_reason(pair / 16, pair % 16, outstanding);
    if (cycle - refresh_cycle[pair / 16][pair % 16] < t_rfc + (t_rfc + 1) / 2)
      return;
    if (bank_closed(pair / 16, pair % 16) && reason != "") begin
      missed_refresh = refresh_count;
      missed_cycles.push_back(cycle);
      missed_texts.push_back($sformatf("at %t refresh %0d of sid %0d bank %0d, due %0d cycles before, %s, not sent in a free row slot with its bank closed",
                                       $realtime, refresh_count + 1, pair / 16, pair % 16, cycle - due, reason));
    end
  endtask

  // The bench sees the end of a run only some cycles late, so a missed
  // refresh counts where the program still sent column commands after it.
  task automatic finish_run();
    foreach (missed_cycles[i])
      if (missed_cycles[i] <= last_column_cycle)
        report(missed_texts[i], "refresh not sent");
    missed_cycles.delete();
    missed_texts.delete();
  endtask

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  // Data and valid leave on the rising edge of rclk, as the PHY launches them.
  always @(posedge rclk) begin
    if (returns.size() > 0 && returns[0].due_ns <= $realtime) begin
      rd_valid <= 1'b1;
      rd_data  <= returns[0].data;
      if (returns[0].index < 0)
        spurious_sent++;
      else if (returns[0].generation == log_generation) begin
        events[returns[0].index].returned_ns = $realtime;
        words_returned++;
      end
      void'(returns.pop_front());
    end else begin
      rd_valid <= 1'b0;
      rd_data  <= random_word();
    end
  end

endmodule
