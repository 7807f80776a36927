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
  // closings of other bank indexes that end the release of a bank index
  localparam int RELEASE_CLOSINGS = 4;

  // --------------------------------------------------------------------------
  // Settings written by the testbench
  // --------------------------------------------------------------------------

  bit     checking;       // set once the first core reset has acted
  bit     trace;          // print every command
  bit     expect_idle;    // no command may appear
  bit     run_armed;      // a start was written, the program has not begun
  bit     check_closing;  // each row closed by RDA or WRA where allowed, else by the first free PRE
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
  int     t_rrefd;

  fault_t faults [$];
  longint drop_read;      // read number to lose, -1 none
  pause_t pauses [$];     // PAUSEs of the run's program, in order
  visit_t visits [$];     // row visits of the run's program, in order

  // fields that a run programs outside the device figures on purpose, which
  // are then held to their cycle rules only
  logic [FIELDS-1:0] exempt_fields;
  // device reports are counted and printed but are not errors
  bit                device_short_expected;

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
  int             refreshes_idle;
  int             refreshes_released;
  int             refreshes_paused;
  int             refreshes_after_tie;
  longint         tie_offset;
  int             refreshes_past_recent;
  int             activates_owed_at_limit;
  int             rounds;
  int             closings_checked;
  limit_crossing_t crossings [$];
  longint         program_start_cycle;
  longint         pause_starts [$];
  longint         pause_ends [$];
  int             refresh_spacings_at_minimum;
  int             activate_spacings_at_minimum;
  longint         least_refresh_spacing;
  longint         least_activate_spacing;
  int             holds_seen;
  int             errors;

  int             device_reports [FIELDS];

  logic [143:0] memory [logic [27:0]];

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------

  // Every latency and device time counts in periods of clk_core as measured
  // here. The testbench's +period_ns must agree with the measurement.
  localparam real PERIOD_TOLERANCE_NS = 0.0005;

  real period_ns;
  bit  period_measured;
  real period_setting_ns;
  real last_edge_ns;
  int  edges_measured;

  // --------------------------------------------------------------------------
  // Device figures
  // --------------------------------------------------------------------------

  // The specification's device figures (section 10.6): each minimum time
  // is what its reset value covers at 1.125 GHz, and REFI_PB is at most
  // the typical HBM3 tREFI of 3.9 us over the 64 pairs. They are not taken
  // from the HBM3 standard (JESD238).
  localparam real REFERENCE_PERIOD_NS = 0.888;
  localparam real DEVICE_REFI_NS      = 3900.0 / 64.0;
  localparam real DEVICE_SLACK_NS     = 0.000001;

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
  bit     owed [64];
  int     owed_count;
  bit     recent_bit [64];
  longint index_refresh_cycle [16];
  bit     index_activated [16];
  int     index_age [16];
  int     index_tie_partner [16];
  longint index_tie_counted [16];
  longint index_closing_cycle [16];
  longint last_closing_cycle;
  longint last_prea_cycle;
  closing_t closings [$];
  int     pause_next;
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
  bit     crossing_recent [4][16];
  longint crossing_act3_cycle;
  int     crossing_act3_sid;
  int     crossing_act3_bank;
  longint crossing_last_refresh;
  int     previous_outstanding;

  // REFpb spacing, the yield of a REFpb to the next activate, and the
  // candidate: the visit of the next ACT1, the cycle of the ACT1 before it,
  // the visits done, and the first cycle in which its pair was recent or
  // took a REFpb while its ACT1 could be otherwise ready, and surely was
  longint last_refresh_cycle;
  bit     yield_pending;
  int     activates_sent;
  int     visits_done;
  longint last_activate_cycle;
  longint candidate_barred_cycle;
  longint candidate_held_cycle;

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

  function automatic real device_minimum_ns(int field);
    case (field)
      FIELD_TRCD: return RESET_TRCD * REFERENCE_PERIOD_NS;
      FIELD_TRP:  return RESET_TRP * REFERENCE_PERIOD_NS;
      FIELD_TRAS: return RESET_TRAS * REFERENCE_PERIOD_NS;
      FIELD_TWR:  return RESET_TWR * REFERENCE_PERIOD_NS;
      FIELD_TRTW: return RESET_TRTW * REFERENCE_PERIOD_NS;
      FIELD_TWTR: return RESET_TWTR * REFERENCE_PERIOD_NS;
      FIELD_TRRD: return RESET_TRRD * REFERENCE_PERIOD_NS;
      default:    return RESET_TRFC * REFERENCE_PERIOD_NS;
    endcase
  endfunction

  task automatic device_report(int field, string text);
    device_reports[field]++;
    if (!device_short_expected)
      report($sformatf("device %s: %s", field_name(field), text), {"device ", field_name(field)});
    else if (device_reports[field] <= 3)
      $display("%t lane %0d HBM model: device %s: %s", $realtime, LANE, field_name(field), text);
  endtask

  // a spacing of two commands, in ns at the measured period, that is
  // shorter than the device allows
  function automatic bit device_short(int field, longint cycles);
    return !exempt_fields[field] && real'(cycles) * period_ns < device_minimum_ns(field) - DEVICE_SLACK_NS;
  endfunction

  task automatic spacing_report(int field, longint cycles, string what);
    device_report(field, $sformatf("%s %0d cycles, %0.3f ns, device %0.3f ns", what, cycles,
                                   real'(cycles) * period_ns, device_minimum_ns(field)));
  endtask

  task automatic check_refresh_interval();
    real interval_ns;
    if (refi == 0 || exempt_fields[FIELD_REFI])
      return;
    interval_ns = real'(refi) * period_ns;
    if (interval_ns > DEVICE_REFI_NS + DEVICE_SLACK_NS)
      device_report(FIELD_REFI, $sformatf("interval %0d cycles, %0.3f ns, device at most %0.3f ns", refi,
                                          interval_ns, DEVICE_REFI_NS));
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
    refreshes_at_limit      = 0;
    refreshes_idle          = 0;
    refreshes_released      = 0;
    refreshes_paused        = 0;
    refreshes_after_tie     = 0;
    tie_offset              = -1;
    refreshes_past_recent   = 0;
    activates_owed_at_limit = 0;
    rounds                  = 0;
    owed_count              = 64;
    last_prea_cycle         = LONG_AGO;
    last_closing_cycle      = LONG_AGO;
    closings.delete();
    crossings.delete();
    pauses.delete();
    visits.delete();
    pause_starts.delete();
    pause_ends.delete();
    pause_next                   = 0;
    last_refresh_cycle           = LONG_AGO;
    yield_pending                = 0;
    activates_sent               = 0;
    visits_done                  = 0;
    last_activate_cycle          = LONG_AGO;
    candidate_barred_cycle       = -1;
    candidate_held_cycle         = -1;
    refresh_spacings_at_minimum  = 0;
    activate_spacings_at_minimum = 0;
    least_refresh_spacing        = -1;
    least_activate_spacing       = -1;
    holds_seen                   = 0;
    crossing_open        = 0;
    previous_outstanding = 0;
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
    for (int field = 0; field < FIELDS; field++)
      device_reports[field] = 0;
    for (int pair = 0; pair < 64; pair++) begin
      owed[pair]       = 1;
      recent_bit[pair] = 0;
    end
    for (int b = 0; b < 16; b++) begin
      index_refresh_cycle[b] = LONG_AGO;
      index_activated[b]     = 0;
      index_age[b]           = RELEASE_CLOSINGS;
      index_tie_partner[b]   = -1;
      index_tie_counted[b]   = LONG_AGO;
      index_closing_cycle[b] = LONG_AGO;
    end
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
    t_rfc   = int'(refresh[25:16]);
    refi    = int'(refresh[15:0]);
    t_rrefd = int'(refresh[31:26]);
  endtask

  // the REFpb spacing d
  function automatic int spacing();
    return (t_rrefd > 1) ? t_rrefd : 1;
  endfunction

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
    exempt_fields   = '0;
    device_short_expected = 0;
    period_ns       = 0.0;
    period_measured = 0;
    edges_measured  = 0;
    if (!$value$plusargs("period_ns=%f", period_setting_ns))
      period_setting_ns = 0.0;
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

  // the period from the first two edges, then every edge against it
  always @(posedge clk_core) begin
    if (edges_measured == 1) begin
      period_ns       = $realtime - last_edge_ns;
      period_measured = 1;
      if (period_setting_ns > 0.0 &&
          (period_ns > period_setting_ns + PERIOD_TOLERANCE_NS || period_ns < period_setting_ns - PERIOD_TOLERANCE_NS))
        $fatal(1, "BENCH FAIL: lane %0d HBM model: clk_core period measured %0.4f ns, +period_ns %0.4f ns", LANE,
               period_ns, period_setting_ns);
    end else if (edges_measured > 1 && ($realtime - last_edge_ns > period_ns + PERIOD_TOLERANCE_NS ||
                                        $realtime - last_edge_ns < period_ns - PERIOD_TOLERANCE_NS))
      report($sformatf("clk_core period %0.4f ns, measured %0.4f ns before", $realtime - last_edge_ns, period_ns));
    last_edge_ns = $realtime;
    if (edges_measured < 2)
      edges_measured++;
  end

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
    if (device_short(FIELD_TRAS, at_cycle - act3_cycle[sid][bank]))
      spacing_report(FIELD_TRAS, at_cycle - act3_cycle[sid][bank],
                     $sformatf("ACT3 to %s of sid %0d bank %0d", what, sid, bank));
    if (device_short(FIELD_TWR, at_cycle - write_cycle[sid][bank]))
      spacing_report(FIELD_TWR, at_cycle - write_cycle[sid][bank],
                     $sformatf("WR to %s of sid %0d bank %0d", what, sid, bank));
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

  // A pair is recent from its REFpb until tRFC after the latest REFpb to
  // its bank index.
  function automatic bit pair_recent(int pair);
    return recent_bit[pair] && cycle - index_refresh_cycle[pair % 16] < t_rfc;
  endfunction

  // closed: the bank index is open in no SID, tRP after its latest
  // precharge in every SID and after the latest PREA
  function automatic bit index_closed(int bank);
    if (cycle - last_prea_cycle < t_rp)
      return 0;
    for (int s = 0; s < 4; s++)
      if (bank_open[s][bank] || bank_activating[s][bank] || cycle - precharge_cycle[s][bank] < t_rp)
        return 0;
    return 1;
  endfunction

  // The release part of the PAUSE count under way, from its second cycle
  // until tRFC cycles before its last
  function automatic bit pause_release();
    if (pause_starts.size() == 0)
      return 0;
    return cycle > pause_starts[$] && cycle < pause_ends[$] - longint'(t_rfc);
  endfunction

  // why a pair may take a REFpb now, or "" when it may not, the hold aside
  function automatic string eligible_reason(int pair, int outstanding);
    int bank;
    bank = pair % 16;
    if (!owed[pair] || pair_recent(pair) || !index_closed(bank))
      return "";
    if (!index_activated[bank])
      return "idle";
    if (index_age[bank] < RELEASE_CLOSINGS)
      return "released";
    if (pause_release())
      return "PAUSE release";
    if (outstanding >= POSTPONE_LIMIT)
      return "at the limit";
    return "";
  endfunction

  // the lowest eligible pair outside bank index skip
  function automatic int lowest_eligible(int outstanding, int skip = -1);
    for (int pair = 0; pair < 64; pair++)
      if (pair % 16 != skip && eligible_reason(pair, outstanding) != "")
        return pair;
    return -1;
  endfunction

  // The candidate is the visit of the next ACT1. A visit after a PAUSE is
  // handed out only once the count has ended.
  function automatic int candidate_visit();
    int pauses_ahead;
    if (!program_started || activates_sent >= visits.size())
      return -1;
    pauses_ahead = visits[activates_sent].pauses;
    if (pauses_ahead > 0 && (pause_ends.size() < pauses_ahead || cycle < pause_ends[pauses_ahead - 1]))
      return -1;
    return activates_sent;
  endfunction

  // Whether the candidate's ACT1 meets every condition but the spacing, the
  // row slot and the recent mark of its pair: its bank closed for tRP, the
  // activate lookahead and room in the visit queue, and also tRRD and the
  // tRFC of the pair's own REFpb where the hold must be certain. The block
  // registers the lookahead and the queue count, so each is taken with a
  // margin of two, against the hold where certain and for it otherwise.
  function automatic bit candidate_ready(int k, bit certain);
    int sid;
    int bank;
    int ahead;
    int queued;
    int lookahead;
    sid  = visits[k].sid;
    bank = visits[k].bank;
    for (int s = 0; s < 4; s++)
      if (bank_open[s][bank] || bank_activating[s][bank])
        return 0;
    if (cycle - precharge_cycle[sid][bank] < t_rp)
      return 0;
    while (visits_done < activates_sent && visits[visits_done].next <= events.size())
      visits_done++;
    ahead     = visits[k].first - events.size();
    queued    = activates_sent - visits_done;
    lookahead = ((t_rcd > t_ras) ? t_rcd : t_ras) + t_rrd + 12;
    if (!certain)
      return ahead <= lookahead + 2 && queued <= 16;
    if (act_phase != 0 || cycle - refresh_cycle[sid][bank] < t_rfc)
      return 0;
    if ((sid != last_act3_sid || bank != last_act3_bank) && cycle - last_act3_cycle < t_rrd)
      return 0;
    return ahead + 2 <= lookahead && queued <= 14;
  endfunction

  // The bank index that the candidate may hold, or surely holds, from the
  // cycle after its pair was recent or took a REFpb while its ACT1 was
  // otherwise ready. The pins do not show when the sweep hands out a visit,
  // so the hold is taken as certain only from max(3, tRRD + 2) cycles after
  // the ACT1 before it, in the same element, which is as late as the next
  // visit can be handed out for activates at that spacing. Where the hold
  // is possible only, the model accepts a REFpb to that bank index and also
  // its absence.
  function automatic int held_index(bit certain);
    int     k;
    longint from;
    k    = candidate_visit();
    from = certain ? candidate_held_cycle : candidate_barred_cycle;
    if (k < 0 || from < 0 || from >= cycle)
      return -1;
    return visits[k].bank;
  endfunction

  // called with the candidate's pair recent, or taking a REFpb, in this
  // cycle
  task automatic bar_candidate(int k, bit own_refresh);
    int lead;
    lead = (t_rrd + 2 > 3) ? t_rrd + 2 : 3;
    if (candidate_barred_cycle < 0 && candidate_ready(k, 0))
      candidate_barred_cycle = cycle;
    if (candidate_held_cycle < 0 && !own_refresh && k > 0 && visits[k - 1].element == visits[k].element &&
        cycle >= last_activate_cycle + lead && candidate_ready(k, 1))
      candidate_held_cycle = cycle;
  endtask

  task automatic follow_candidate();
    int k;
    k = candidate_visit();
    if (k >= 0 && pair_recent(16 * visits[k].sid + visits[k].bank))
      bar_candidate(k, 0);
  endtask

  // A PRE counts for the refreshes from the cycle after it, an RDA or WRA
  // from the second cycle after it, whatever its own precharge time.
  task automatic add_closing(int bank, bit column, int partner);
    closing_t c;
    c.cycle   = cycle + (column ? 2 : 1);
    c.command = cycle;
    c.bank    = bank;
    c.partner = partner;
    closings.push_back(c);
  endtask

  // Closings that count from this cycle on. Each resets the age of its own
  // bank index and adds one to every other, and where two count from the
  // same cycle the reset wins for both bank indexes.
  task automatic apply_closings();
    bit       closing [16];
    int       count;
    closing_t later [$];
    count = 0;
    for (int b = 0; b < 16; b++)
      closing[b] = 0;
    foreach (closings[i])
      if (closings[i].cycle > cycle)
        later.push_back(closings[i]);
      else begin
        if (!closing[closings[i].bank])
          count++;
        closing[closings[i].bank]             = 1;
        index_closing_cycle[closings[i].bank] = closings[i].command;
        index_tie_partner[closings[i].bank]   = closings[i].partner;
        index_tie_counted[closings[i].bank]   = closings[i].command + 2;
        if (closings[i].command > last_closing_cycle)
          last_closing_cycle = closings[i].command;
      end
    closings = later;
    if (count == 0)
      return;
    for (int b = 0; b < 16; b++)
      if (closing[b])
        index_age[b] = 0;
      else
        index_age[b] = (index_age[b] + count > RELEASE_CLOSINGS) ? RELEASE_CLOSINGS : index_age[b] + count;
  endtask

  // A PAUSE count starts in the cycle after the first one in which every
  // access before the PAUSE has been issued, no activate is in flight and
  // no bank is open, a closing counting from the cycle that add_closing
  // gives.
  task automatic follow_pause();
    if (!program_started || pause_next >= pauses.size() || events.size() < pauses[pause_next].accesses)
      return;
    if (pause_ends.size() > 0 && cycle < pause_ends[$])
      return;
    if (closings.size() != 0 || act_phase != 0)
      return;
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 16; b++)
        if (bank_open[s][b] || bank_activating[s][b])
          return;
    pause_starts.push_back(cycle + 1);
    pause_ends.push_back(cycle + 2 + longint'(pauses[pause_next].cycles));
    pause_next++;
  endtask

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
    crossing_last_refresh = last_refresh_cycle;
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 16; b++) begin
        crossing_busy[s][b]      = bank_open[s][b] || bank_activating[s][b];
        crossing_precharge[s][b] = precharge_cycle[s][b];
        crossing_refresh[s][b]   = refresh_cycle[s][b];
        crossing_owed[s][b]      = owed[16 * s + b];
        crossing_recent[s][b]    = pair_recent(16 * s + b);
      end
  endtask

  // The first ACT1 after the crossing was ready in its cycle when every
  // rule of section 4.3 allowed it there and the row slot held no part of
  // another activate or a PREA.
  task automatic close_crossing(int sid, int bank);
    limit_crossing_t c;
    c.cycle      = crossing_cycle;
    c.act_cycle  = cycle;
    c.sid        = sid;
    c.bank       = bank;
    c.owed       = crossing_owed[sid][bank];
    c.still_owed = owed[16 * sid + bank];
    c.row_kind   = crossing_row;
    c.ready      = crossing_row != ROW_ACT23 && crossing_row != ROW_PREA &&
                   crossing_cycle - crossing_last_refresh >= spacing() &&
                   crossing_cycle - crossing_precharge[sid][bank] >= t_rp &&
                   crossing_cycle - crossing_refresh[sid][bank] >= t_rfc && !crossing_recent[sid][bank] &&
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
    if (device_short(FIELD_TRP, cycle - precharge_cycle[sid][bank]))
      spacing_report(FIELD_TRP, cycle - precharge_cycle[sid][bank],
                     $sformatf("precharge to ACT1 of sid %0d bank %0d", sid, bank));
    if (device_short(FIELD_TRFC, cycle - refresh_cycle[sid][bank]))
      spacing_report(FIELD_TRFC, cycle - refresh_cycle[sid][bank],
                     $sformatf("REFpb to ACT1 of sid %0d bank %0d", sid, bank));
    if ((sid != last_act3_sid || bank != last_act3_bank) && device_short(FIELD_TRRD, cycle - last_act3_cycle))
      spacing_report(FIELD_TRRD, cycle - last_act3_cycle, $sformatf("ACT3 to ACT1 of sid %0d bank %0d", sid, bank));
    if (pair_recent(16 * sid + bank))
      report($sformatf("ACT1 sid %0d bank %0d %0d cycles after the latest REFpb of its bank index, tRFC %0d", sid,
                       bank, cycle - index_refresh_cycle[bank], t_rfc), "ACT1 to a recent pair");

    // spacing after a REFpb, and the visit that the sweep sends next
    if (cycle - last_refresh_cycle < spacing())
      report($sformatf("ACT1 sid %0d bank %0d %0d cycles after a REFpb, tRREFD %0d", sid, bank,
                       cycle - last_refresh_cycle, t_rrefd), "ACT1 inside the REFpb spacing");
    if (yield_pending) begin
      if (spacing() > 1 && cycle - last_refresh_cycle == spacing())
        activate_spacings_at_minimum++;
      if (least_activate_spacing < 0 || cycle - last_refresh_cycle < least_activate_spacing)
        least_activate_spacing = cycle - last_refresh_cycle;
    end
    if (visits.size() > 0) begin
      if (activates_sent >= visits.size())
        report($sformatf("ACT1 sid %0d bank %0d after the last visit of the program", sid, bank),
               "ACT1 after the program");
      else if (visits[activates_sent].sid != sid || visits[activates_sent].bank != bank)
        report($sformatf("ACT1 %0d to sid %0d bank %0d, where the sweep's next visit is to sid %0d bank %0d",
                         activates_sent + 1, sid, bank, visits[activates_sent].sid, visits[activates_sent].bank),
               "ACT1 out of the sweep's order");
      if (candidate_held_cycle >= 0)
        holds_seen++;
    end
    activates_sent++;
    last_activate_cycle    = cycle;
    candidate_barred_cycle = -1;
    candidate_held_cycle   = -1;
    yield_pending          = 0;

    outstanding = refreshes_outstanding();
    if (outstanding >= POSTPONE_LIMIT && owed[16 * sid + bank])
      activates_owed_at_limit++;
    if (crossing_open)
      close_crossing(sid, bank);
    if (!act_seen) begin
      act_seen = 1;
      for (int s = 0; s < 4; s++)
        if (!prea_seen[s])
          report($sformatf("first ACT1 of the run with no PREA to sid %0d before it", s), "no PREA");
    end
    bank_activating[sid][bank] = 1;
    index_activated[bank]      = 1;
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
    if (!bank_open[sid][bank] && !bank_activating[sid][bank] &&
        device_short(FIELD_TRP, cycle - precharge_cycle[sid][bank]))
      spacing_report(FIELD_TRP, cycle - precharge_cycle[sid][bank],
                     $sformatf("precharge to REFpb of sid %0d bank %0d", sid, bank));
    if (device_short(FIELD_TRFC, cycle - refresh_cycle[sid][bank]))
      spacing_report(FIELD_TRFC, cycle - refresh_cycle[sid][bank],
                     $sformatf("REFpb to REFpb of sid %0d bank %0d", sid, bank));
    if (cycle - last_refresh_cycle < spacing())
      report($sformatf("REFpb to sid %0d bank %0d %0d cycles after the previous REFpb, tRREFD %0d", sid, bank,
                       cycle - last_refresh_cycle, t_rrefd), "REFpb inside the REFpb spacing");
    if (spacing() > 1 && cycle - last_refresh_cycle == spacing())
      refresh_spacings_at_minimum++;
    if (last_refresh_cycle > LONG_AGO &&
        (least_refresh_spacing < 0 || cycle - last_refresh_cycle < least_refresh_spacing))
      least_refresh_spacing = cycle - last_refresh_cycle;
    if (!program_started || refi == 0)
      report($sformatf("REFpb to sid %0d bank %0d outside a run with refresh on", sid, bank), "stray refresh");
    else begin
      int pair;
      int lowest;
      int held;
      int candidate;
      pair        = 16 * sid + bank;
      due         = program_start_cycle + longint'(refresh_count + 1) * refi;
      outstanding = refreshes_outstanding();
      reason      = eligible_reason(pair, outstanding);
      held        = held_index(1);
      lowest      = lowest_eligible(outstanding, held_index(0));
      if (cycle < due)
        report($sformatf("refresh %0d sent %0d cycles before it fell due", refresh_count + 1, due - cycle),
               "early refresh");
      else if (!owed[pair])
        report($sformatf("refresh %0d to sid %0d bank %0d, refreshed already in round %0d", refresh_count + 1, sid,
                         bank, rounds + 1), "pair not owed");
      else if (pair_recent(pair))
        report($sformatf("refresh %0d to sid %0d bank %0d %0d cycles after the latest REFpb of its bank index",
                         refresh_count + 1, sid, bank, cycle - index_refresh_cycle[bank]), "refresh to a recent pair");
      else if (reason == "")
        report($sformatf("refresh %0d to sid %0d bank %0d not eligible (closed %0d, activated %0d, age %0d, own closing %0d and latest closing %0d cycles before), %0d outstanding",
                         refresh_count + 1, sid, bank, index_closed(bank), index_activated[bank], index_age[bank],
                         cycle - index_closing_cycle[bank], cycle - last_closing_cycle, outstanding), "refresh not eligible");
      else if (held == bank)
        report($sformatf("refresh %0d to sid %0d bank %0d, the bank index held by the candidate since cycle %0d",
                         refresh_count + 1, sid, bank, candidate_held_cycle + 1 - program_start_cycle),
               "refresh to a held bank index");
      else if (lowest >= 0 && lowest < pair)
        report($sformatf("refresh %0d to sid %0d bank %0d while pair %0d was eligible", refresh_count + 1, sid, bank,
                         lowest), "refresh not to the lowest pair");
      if (reason == "at the limit")
        refreshes_at_limit++;
      else if (reason == "PAUSE release")
        refreshes_paused++;
      else if (reason == "idle")
        refreshes_idle++;
      else if (reason == "released") begin
        refreshes_released++;
        if (index_tie_partner[bank] >= 0 && cycle >= index_tie_counted[bank])
          refreshes_after_tie++;
      end
      for (int q = 0; q < pair; q++)
        if (owed[q] && pair_recent(q) && index_closed(q % 16)) begin
          refreshes_past_recent++;
          break;
        end
      if (outstanding > max_outstanding)
        max_outstanding = outstanding;
      if (cycle - due > max_refresh_lateness)
        max_refresh_lateness = cycle - due;
      if (trace)
        $display("%t lane %0d cycle %0d REFpb %0d to sid %0d bank %0d, %0d outstanding, %s", $realtime, LANE, cycle,
                 refresh_count + 1, sid, bank, outstanding, reason);

      // rounds of 64, and the recent pairs of the bank index
      if (cycle - index_refresh_cycle[bank] >= t_rfc)
        for (int s = 0; s < 4; s++)
          recent_bit[16 * s + bank] = 0;
      recent_bit[pair]          = 1;
      index_refresh_cycle[bank] = cycle;
      candidate = candidate_visit();
      if (candidate >= 0 && visits[candidate].sid == sid && visits[candidate].bank == bank)
        bar_candidate(candidate, 1);
      if (owed[pair]) begin
        owed[pair] = 0;
        owed_count--;
      end
      if (owed_count == 0) begin
        for (int q = 0; q < 64; q++)
          owed[q] = 1;
        owed_count = 64;
        rounds++;
      end
    end
    refresh_count++;
    refresh_cycle[sid][bank] = cycle;
    last_refresh_cycle       = cycle;
    yield_pending            = 1;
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
        apply_closings();
        follow_pause();
        follow_candidate();
        if (pause_starts.size() > 0 && cycle >= pause_starts[$] && cycle < pause_ends[$] && !$isunknown(wr_cmd) &&
            (wr_cmd[13:0] != '0 || !(row_slot_kind(wr_cmd) inside {ROW_NOP, ROW_REFPB})))
          report($sformatf("command %h in cycle %0d of a PAUSE count", wr_cmd, cycle - pause_starts[$]),
                 "command in a PAUSE count");
        if (program_started && refi != 0 && !expect_idle &&
            refreshes_outstanding() >= POSTPONE_LIMIT && previous_outstanding < POSTPONE_LIMIT)
          open_crossing(refreshes_outstanding());
        decode_cycle();
        if (crossing_open && crossing_cycle == cycle)
          crossing_row = row_slot_kind(wr_cmd);
        previous_outstanding = refreshes_outstanding();
        if (column_precharge_pair >= 0)
          add_closing(column_precharge_pair % 16, 1, -1);
        if (row_precharge_pair >= 0 && column_precharge_pair >= 0 &&
            column_precharge_pair % 16 != row_precharge_pair % 16) begin
          add_closing(row_precharge_pair % 16, 0, column_precharge_pair % 16);
          tie_offset = cycle - program_start_cycle;
        end else if (row_precharge_pair >= 0)
          add_closing(row_precharge_pair % 16, 0, -1);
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
      report($sformatf("command %h while the lane is idle", wr_cmd), "command while idle");

    // the program starts with the first command after a start
    if (run_armed && !program_started && wr_cmd != '0 && !in_reset) begin
      program_started     = 1;
      program_start_cycle = cycle;
      run_armed           = 0;
      check_refresh_interval();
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
      if (open_count > 0 && device_short(FIELD_TRCD, cycle - act3_cycle[sid][bank]))
        spacing_report(FIELD_TRCD, cycle - act3_cycle[sid][bank],
                       $sformatf("ACT3 to column command of sid %0d bank %0d", sid, bank));
      if (write && device_short(FIELD_TRTW, cycle - last_read_cycle))
        spacing_report(FIELD_TRTW, cycle - last_read_cycle, "RD to WR");
      if (!write && device_short(FIELD_TWTR, cycle - last_write_cycle))
        spacing_report(FIELD_TWTR, cycle - last_write_cycle, "WR to RD");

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
        if (!period_measured)
          report("read before the clk_core period was measured");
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
        check_refresh_sent(1);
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
              index_activated[b]      = 0;
            end
            last_prea_cycle = cycle;
            prea_seen[sid] = 1;
          end
          SUB_REFPB: refresh_bank(sid, bank);
          default: report("row slot sub-opcode 11");
        endcase
      end
      default: check_refresh_sent(0);
    endcase
  endtask

  // While a refresh is outstanding, a REFpb is expected in every row slot
  // that is free of PREA, ACT2 and ACT3 where some pair is eligible and
  // the spacing has passed. It takes the slot ahead of an ACT1 at every
  // tRRD, except that below the limit a ready ACT1 goes first from a REFpb
  // until the next ACT1. The limit is taken as reached only when it held
  // in the cycle before too, since the block registers it.
  task automatic check_refresh_sent(bit activate);
    int     pair;
    int     outstanding;
    longint due;
    if (!program_started || refi == 0 || expect_idle)
      return;
    outstanding = refreshes_outstanding();
    if (outstanding <= 0 || missed_refresh == refresh_count || cycle - last_refresh_cycle < spacing())
      return;
    if (activate && yield_pending && (outstanding < POSTPONE_LIMIT || previous_outstanding < POSTPONE_LIMIT))
      return;
    pair = lowest_eligible(outstanding, held_index(0));
    if (pair < 0)
      return;
    due            = program_start_cycle + longint'(refresh_count + 1) * refi;
    missed_refresh = refresh_count;
    missed_cycles.push_back(cycle);
    missed_texts.push_back($sformatf("at %t refresh %0d, due %0d cycles before, not sent in a free row slot with sid %0d bank %0d eligible (%s)",
                                     $realtime, refresh_count + 1, cycle - due, pair / 16, pair % 16,
                                     eligible_reason(pair, outstanding)));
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
