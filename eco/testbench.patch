Testbench of release 1.1. The channel model checks the refresh rule of
interface section 4.2 instead of release 1.0's, and the directed refresh
cases of row_fast test the new rule.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -76,11 +76,12 @@
                  read_lost run and just after it, then eight rclk phases with
                  read-back runs on both lanes
 row_fast         model scenario, row-fast rates, mixed operations, refresh, and
-                 refreshes that wait for long-open banks and then go back to back,
-                 refreshes postponed to the limit of 24 that bar activates, a
-                 refresh behind an RDA in the cycle of a PRE, rows of bank 0
-                 closed at tRAS 30 and 31 with the time of every PRE checked, and
-                 activates ready in the cycle in which the 24th refresh falls due
+                 refreshes of idle bank indexes and of bank indexes released
+                 behind long-open banks, refreshes postponed to the limit of 24
+                 that pass over recent pairs, refreshes after a PRE and an RDA in
+                 one cycle, rows of bank 0 closed at tRAS 30 and 31 with the time
+                 of every PRE checked, and activates ready in the cycle in which
+                 the 24th refresh falls due, sent ahead of their pair's REFpb
 tsv_pin          model scenario, a dead pin that discards lane 0, exhausted spares,
                  a sweep of all four SIDs with repairs in SIDs 2 and 3 and a
                  failing last read, spares after a core reset and a map clear
--- a/tb/hbm_channel_model.sv
+++ b/tb/hbm_channel_model.sv
@@ -25,6 +25,8 @@
   localparam int RESET_REACH = 4;
   // outstanding refreshes at which postponing ends
   localparam int POSTPONE_LIMIT = 24;
+  // closings of other bank indexes that end the release of a bank index
+  localparam int RELEASE_CLOSINGS = 4;
 
   // --------------------------------------------------------------------------
   // Settings written by the testbench
@@ -66,8 +68,13 @@
   longint         max_refresh_lateness;
   int             max_outstanding;
   int             refreshes_at_limit;
+  int             refreshes_idle;
+  int             refreshes_released;
   int             refreshes_after_tie;
-  int             refreshes_after_hold;
+  longint         tie_offset;
+  int             refreshes_past_recent;
+  int             activates_owed_at_limit;
+  int             rounds;
   int             closings_checked;
   limit_crossing_t crossings [$];
   longint         program_start_cycle;
@@ -112,9 +119,18 @@
   bit     prea_seen [4];
   bit     act_seen;
   int     refresh_count;
-  int     bank_last_sid [16];
-  int     last_precharge_pair;
-  bit     last_precharge_tie;
+  bit     owed [64];
+  int     owed_count;
+  bit     recent_bit [64];
+  longint index_refresh_cycle [16];
+  bit     index_activated [16];
+  int     index_age [16];
+  int     index_tie_partner [16];
+  longint index_tie_counted [16];
+  longint index_closing_cycle [16];
+  longint last_closing_cycle;
+  longint last_prea_cycle;
+  closing_t closings [$];
   int     column_precharge_pair;
   int     row_precharge_pair;
 
@@ -129,6 +145,7 @@
   longint crossing_precharge [4][16];
   longint crossing_refresh [4][16];
   bit     crossing_owed [4][16];
+  bit     crossing_recent [4][16];
   longint crossing_act3_cycle;
   int     crossing_act3_sid;
   int     crossing_act3_bank;
@@ -191,14 +208,21 @@
     max_open_cycles      = 0;
     max_refresh_lateness = 0;
     max_outstanding      = 0;
-    refreshes_at_limit   = 0;
-    refreshes_after_tie  = 0;
-    refreshes_after_hold = 0;
+    refreshes_at_limit      = 0;
+    refreshes_idle          = 0;
+    refreshes_released      = 0;
+    refreshes_after_tie     = 0;
+    tie_offset              = -1;
+    refreshes_past_recent   = 0;
+    activates_owed_at_limit = 0;
+    rounds                  = 0;
+    owed_count              = 64;
+    last_prea_cycle         = LONG_AGO;
+    last_closing_cycle      = LONG_AGO;
+    closings.delete();
     crossings.delete();
     crossing_open        = 0;
     previous_outstanding = 0;
-    last_precharge_pair  = -1;
-    last_precharge_tie   = 0;
     program_started      = 0;
     program_start_cycle  = -1;
     act_seen             = 0;
@@ -209,8 +233,18 @@
     missed_texts.delete();
     for (int s = 0; s < 4; s++)
       prea_seen[s] = 0;
-    for (int b = 0; b < 16; b++)
-      bank_last_sid[b] = -1;
+    for (int pair = 0; pair < 64; pair++) begin
+      owed[pair]       = 1;
+      recent_bit[pair] = 0;
+    end
+    for (int b = 0; b < 16; b++) begin
+      index_refresh_cycle[b] = LONG_AGO;
+      index_activated[b]     = 0;
+      index_age[b]           = RELEASE_CLOSINGS;
+      index_tie_partner[b]   = -1;
+      index_tie_counted[b]   = LONG_AGO;
+      index_closing_cycle[b] = LONG_AGO;
+    end
   endtask
 
   task automatic clear_faults();
@@ -372,28 +406,89 @@
     return int'((cycle - program_start_cycle) / refi) - refresh_count;
   endfunction
 
-  function automatic bit pair_outstanding(int pair, int outstanding);
-    return outstanding >= 64 || (pair - refresh_count % 64 + 64) % 64 < outstanding;
+  // A pair is recent from its REFpb until tRFC after the latest REFpb to
+  // its bank index.
+  function automatic bit pair_recent(int pair);
+    return recent_bit[pair] && cycle - index_refresh_cycle[pair % 16] < t_rfc;
   endfunction
 
-  function automatic bit bank_closed(int sid, int bank);
-    return !bank_open[sid][bank] && !bank_activating[sid][bank] && cycle - precharge_cycle[sid][bank] >= t_rp;
+  // closed: the bank index is open in no SID, tRP after its latest
+  // precharge in every SID and after the latest PREA
+  function automatic bit index_closed(int bank);
+    if (cycle - last_prea_cycle < t_rp)
+      return 0;
+    for (int s = 0; s < 4; s++)
+      if (bank_open[s][bank] || bank_activating[s][bank] || cycle - precharge_cycle[s][bank] < t_rp)
+        return 0;
+    return 1;
   endfunction
 
-  // An idle bank index was last opened under another SID, or not at all
-  // since the PREA. The oldest refresh goes to such a bank, right behind
-  // the latest precharge when that was its own pair, or once postponed to
-  // the limit.
-  function automatic string release_reason(int sid, int bank, int outstanding);
-    if (bank_last_sid[bank] != sid)
+  // why a pair may take a REFpb now, or "" when it may not
+  function automatic string eligible_reason(int pair, int outstanding);
+    int bank;
+    bank = pair % 16;
+    if (!owed[pair] || pair_recent(pair) || !index_closed(bank))
+      return "";
+    if (!index_activated[bank])
       return "idle";
-    if (last_precharge_pair == 16 * sid + bank)
-      return "behind its precharge";
+    if (index_age[bank] < RELEASE_CLOSINGS)
+      return "released";
     if (outstanding >= POSTPONE_LIMIT)
       return "at the limit";
     return "";
   endfunction
 
+  function automatic int lowest_eligible(int outstanding);
+    for (int pair = 0; pair < 64; pair++)
+      if (eligible_reason(pair, outstanding) != "")
+        return pair;
+    return -1;
+  endfunction
+
+  // A PRE counts for the refreshes from the cycle after it, an RDA or WRA
+  // from the second cycle after it, whatever its own precharge time.
+  task automatic add_closing(int bank, bit column, int partner);
+    closing_t c;
+    c.cycle   = cycle + (column ? 2 : 1);
+    c.command = cycle;
+    c.bank    = bank;
+    c.partner = partner;
+    closings.push_back(c);
+  endtask
+
+  // Closings that count from this cycle on. Each resets the age of its own
+  // bank index and adds one to every other, and where two count from the
+  // same cycle the reset wins for both bank indexes.
+  task automatic apply_closings();
+    bit       closing [16];
+    int       count;
+    closing_t later [$];
+    count = 0;
+    for (int b = 0; b < 16; b++)
+      closing[b] = 0;
+    foreach (closings[i])
+      if (closings[i].cycle > cycle)
+        later.push_back(closings[i]);
+      else begin
+        if (!closing[closings[i].bank])
+          count++;
+        closing[closings[i].bank]             = 1;
+        index_closing_cycle[closings[i].bank] = closings[i].command;
+        index_tie_partner[closings[i].bank]   = closings[i].partner;
+        index_tie_counted[closings[i].bank]   = closings[i].command + 2;
+        if (closings[i].command > last_closing_cycle)
+          last_closing_cycle = closings[i].command;
+      end
+    closings = later;
+    if (count == 0)
+      return;
+    for (int b = 0; b < 16; b++)
+      if (closing[b])
+        index_age[b] = 0;
+      else
+        index_age[b] = (index_age[b] + count > RELEASE_CLOSINGS) ? RELEASE_CLOSINGS : index_age[b] + count;
+  endtask
+
   function automatic int row_slot_kind(logic [23:0] command);
     case (command[23:22])
       ROP_NOP:   return ROW_NOP;
@@ -423,7 +518,8 @@
         crossing_busy[s][b]      = bank_open[s][b] || bank_activating[s][b];
         crossing_precharge[s][b] = precharge_cycle[s][b];
         crossing_refresh[s][b]   = refresh_cycle[s][b];
-        crossing_owed[s][b]      = pair_outstanding(16 * s + b, outstanding);
+        crossing_owed[s][b]      = owed[16 * s + b];
+        crossing_recent[s][b]    = pair_recent(16 * s + b);
       end
   endtask
 
@@ -432,17 +528,18 @@
   // another activate or a PREA.
   task automatic close_crossing(int sid, int bank);
     limit_crossing_t c;
-    c.cycle     = crossing_cycle;
-    c.act_cycle = cycle;
-    c.sid       = sid;
-    c.bank      = bank;
-    c.barred    = crossing_owed[sid][bank];
-    c.row_kind  = crossing_row;
-    c.ready     = crossing_row != ROW_ACT23 && crossing_row != ROW_PREA &&
-                  crossing_cycle - crossing_precharge[sid][bank] >= t_rp &&
-                  crossing_cycle - crossing_refresh[sid][bank] >= t_rfc &&
-                  ((sid == crossing_act3_sid && bank == crossing_act3_bank) ||
-                   crossing_cycle - crossing_act3_cycle >= t_rrd);
+    c.cycle      = crossing_cycle;
+    c.act_cycle  = cycle;
+    c.sid        = sid;
+    c.bank       = bank;
+    c.owed       = crossing_owed[sid][bank];
+    c.still_owed = owed[16 * sid + bank];
+    c.row_kind   = crossing_row;
+    c.ready      = crossing_row != ROW_ACT23 && crossing_row != ROW_PREA &&
+                   crossing_cycle - crossing_precharge[sid][bank] >= t_rp &&
+                   crossing_cycle - crossing_refresh[sid][bank] >= t_rfc && !crossing_recent[sid][bank] &&
+                   ((sid == crossing_act3_sid && bank == crossing_act3_bank) ||
+                    crossing_cycle - crossing_act3_cycle >= t_rrd);
     for (int s = 0; s < 4; s++)
       if (crossing_busy[s][bank])
         c.ready = 0;
@@ -501,10 +598,12 @@
     if ((sid != last_act3_sid || bank != last_act3_bank) && cycle - last_act3_cycle < t_rrd)
       report($sformatf("ACT1 sid %0d bank %0d %0d cycles after ACT3 of another bank, tRRD %0d", sid, bank,
                        cycle - last_act3_cycle, t_rrd));
+    if (pair_recent(16 * sid + bank))
+      report($sformatf("ACT1 sid %0d bank %0d %0d cycles after the latest REFpb of its bank index, tRFC %0d", sid,
+                       bank, cycle - index_refresh_cycle[bank], t_rfc), "ACT1 to a recent pair");
     outstanding = refreshes_outstanding();
-    if (outstanding >= POSTPONE_LIMIT && pair_outstanding(16 * sid + bank, outstanding))
-      report($sformatf("ACT1 sid %0d bank %0d while its refresh is outstanding, %0d outstanding", sid, bank,
-                       outstanding), "ACT1 to a postponed pair");
+    if (outstanding >= POSTPONE_LIMIT && owed[16 * sid + bank])
+      activates_owed_at_limit++;
     if (crossing_open)
       close_crossing(sid, bank);
     if (!act_seen) begin
@@ -514,7 +613,7 @@
           report($sformatf("first ACT1 of the run with no PREA to sid %0d before it", s), "no PREA");
     end
     bank_activating[sid][bank] = 1;
-    bank_last_sid[bank]        = sid;
+    index_activated[bank]      = 1;
   endtask
 
   task automatic refresh_bank(int sid, int bank);
@@ -533,24 +632,43 @@
     if (!program_started || refi == 0)
       report($sformatf("REFpb to sid %0d bank %0d outside a run with refresh on", sid, bank), "stray refresh");
     else begin
+      int pair;
+      int lowest;
+      pair        = 16 * sid + bank;
       due         = program_start_cycle + longint'(refresh_count + 1) * refi;
       outstanding = refreshes_outstanding();
-      reason      = release_reason(sid, bank, outstanding);
-      if (16 * sid + bank != refresh_count % 64)
-        report($sformatf("refresh %0d of the run went to sid %0d bank %0d, expected pair %0d", refresh_count + 1,
-                         sid, bank, refresh_count % 64));
-      else if (cycle < due)
+      reason      = eligible_reason(pair, outstanding);
+      lowest      = lowest_eligible(outstanding);
+      if (cycle < due)
         report($sformatf("refresh %0d sent %0d cycles before it fell due", refresh_count + 1, due - cycle),
                "early refresh");
+      else if (!owed[pair])
+        report($sformatf("refresh %0d to sid %0d bank %0d, refreshed already in round %0d", refresh_count + 1, sid,
+                         bank, rounds + 1), "pair not owed");
+      else if (pair_recent(pair))
+        report($sformatf("refresh %0d to sid %0d bank %0d %0d cycles after the latest REFpb of its bank index",
+                         refresh_count + 1, sid, bank, cycle - index_refresh_cycle[bank]), "refresh to a recent pair");
       else if (reason == "")
-        report($sformatf("refresh %0d to sid %0d bank %0d sent with its bank in use, %0d outstanding", refresh_count + 1,
-                         sid, bank, outstanding), "refresh not released");
-      else if (reason == "at the limit")
+        report($sformatf("refresh %0d to sid %0d bank %0d not eligible (closed %0d, activated %0d, age %0d, own closing %0d and latest closing %0d cycles before), %0d outstanding",
+                         refresh_count + 1, sid, bank, index_closed(bank), index_activated[bank], index_age[bank],
+                         cycle - index_closing_cycle[bank], cycle - last_closing_cycle, outstanding), "refresh not eligible");
+      else if (lowest != pair)
+        report($sformatf("refresh %0d to sid %0d bank %0d while pair %0d was eligible", refresh_count + 1, sid, bank,
+                         lowest), "refresh not to the lowest pair");
+      if (reason == "at the limit")
         refreshes_at_limit++;
-      else if (reason == "behind its precharge" && last_precharge_tie)
-        refreshes_after_tie++;
-      if (due < refresh_cycle[sid][bank] + t_rfc + (t_rfc + 1) / 2)
-        refreshes_after_hold++;
+      else if (reason == "idle")
+        refreshes_idle++;
+      else if (reason == "released") begin
+        refreshes_released++;
+        if (index_tie_partner[bank] >= 0 && cycle >= index_tie_counted[bank])
+          refreshes_after_tie++;
+      end
+      for (int q = 0; q < pair; q++)
+        if (owed[q] && pair_recent(q) && index_closed(q % 16)) begin
+          refreshes_past_recent++;
+          break;
+        end
       if (outstanding > max_outstanding)
         max_outstanding = outstanding;
       if (cycle - due > max_refresh_lateness)
@@ -558,6 +676,23 @@
       if (trace)
         $display("%t lane %0d cycle %0d REFpb %0d to sid %0d bank %0d, %0d outstanding, %s", $realtime, LANE, cycle,
                  refresh_count + 1, sid, bank, outstanding, reason);
+
+      // rounds of 64, and the recent pairs of the bank index
+      if (cycle - index_refresh_cycle[bank] >= t_rfc)
+        for (int s = 0; s < 4; s++)
+          recent_bit[16 * s + bank] = 0;
+      recent_bit[pair]          = 1;
+      index_refresh_cycle[bank] = cycle;
+      if (owed[pair]) begin
+        owed[pair] = 0;
+        owed_count--;
+      end
+      if (owed_count == 0) begin
+        for (int q = 0; q < 64; q++)
+          owed[q] = 1;
+        owed_count = 64;
+        rounds++;
+      end
     end
     refresh_count++;
     refresh_cycle[sid][bank] = cycle;
@@ -586,6 +721,7 @@
       end else begin
         column_precharge_pair = -1;
         row_precharge_pair    = -1;
+        apply_closings();
         if (program_started && refi != 0 && !expect_idle &&
             refreshes_outstanding() >= POSTPONE_LIMIT && previous_outstanding < POSTPONE_LIMIT)
           open_crossing(refreshes_outstanding());
@@ -593,12 +729,14 @@
         if (crossing_open && crossing_cycle == cycle)
           crossing_row = row_slot_kind(wr_cmd);
         previous_outstanding = refreshes_outstanding();
-        if (column_precharge_pair >= 0 || row_precharge_pair >= 0)
-          last_precharge_tie = column_precharge_pair >= 0 && row_precharge_pair >= 0;
         if (column_precharge_pair >= 0)
-          last_precharge_pair = column_precharge_pair;
-        else if (row_precharge_pair >= 0)
-          last_precharge_pair = row_precharge_pair;
+          add_closing(column_precharge_pair % 16, 1, -1);
+        if (row_precharge_pair >= 0 && column_precharge_pair >= 0 &&
+            column_precharge_pair % 16 != row_precharge_pair % 16) begin
+          add_closing(row_precharge_pair % 16, 0, column_precharge_pair % 16);
+          tie_offset = cycle - program_start_cycle;
+        end else if (row_precharge_pair >= 0)
+          add_closing(row_precharge_pair % 16, 0, -1);
       end
     end
     row_kind[int'(cycle % HISTORY)] = $isunknown(wr_cmd) ? ROW_OTHER : row_slot_kind(wr_cmd);
@@ -643,8 +781,6 @@
       program_started     = 1;
       program_start_cycle = cycle;
       run_armed           = 0;
-      last_precharge_pair = -1;
-      last_precharge_tie  = 0;
     end
 
     // command word legality
@@ -791,8 +927,9 @@
             for (int b = 0; b < 16; b++) begin
               close_bank(sid, b, cycle, "PREA");
               precharge_cycle[sid][b] = cycle;
-              bank_last_sid[b]        = -1;
+              index_activated[b]      = 0;
             end
+            last_prea_cycle = cycle;
             prea_seen[sid] = 1;
           end
           SUB_REFPB: refresh_bank(sid, bank);
@@ -803,32 +940,27 @@
     endcase
   endtask
 
-  // The oldest outstanding refresh goes in the first row slot that is
-  // free of PREA, ACT2 and ACT3 once its bank is closed and it is
-  // released. It takes the slot ahead of an ACT1 at every tRRD. A pair
-  // refreshed late can fall due again while it is still barred by its
-  // last REFpb, for tRFC and the hold of up to half of tRFC after it.
+  // While a refresh is outstanding, a REFpb is expected in every row slot
+  // that is free of PREA, ACT2 and ACT3 where some pair is eligible. It
+  // takes the slot ahead of an ACT1 at every tRRD.
   task automatic check_refresh_sent();
     int     pair;
     int     outstanding;
     longint due;
-    string  reason;
     if (!program_started || refi == 0 || expect_idle)
       return;
     outstanding = refreshes_outstanding();
     if (outstanding <= 0 || missed_refresh == refresh_count)
       return;
-    pair   = refresh_count % 64;
-    due    = program_start_cycle + longint'(refresh_count + 1) * refi;
-    reason = release_reason(pair / 16, pair % 16, outstanding);
-    if (cycle - refresh_cycle[pair / 16][pair % 16] < t_rfc + (t_rfc + 1) / 2)
+    pair = lowest_eligible(outstanding);
+    if (pair < 0)
       return;
-    if (bank_closed(pair / 16, pair % 16) && reason != "") begin
-      missed_refresh = refresh_count;
-      missed_cycles.push_back(cycle);
-      missed_texts.push_back($sformatf("at %t refresh %0d of sid %0d bank %0d, due %0d cycles before, %s, not sent in a free row slot with its bank closed",
-                                       $realtime, refresh_count + 1, pair / 16, pair % 16, cycle - due, reason));
-    end
+    due            = program_start_cycle + longint'(refresh_count + 1) * refi;
+    missed_refresh = refresh_count;
+    missed_cycles.push_back(cycle);
+    missed_texts.push_back($sformatf("at %t refresh %0d, due %0d cycles before, not sent in a free row slot with sid %0d bank %0d eligible (%s)",
+                                     $realtime, refresh_count + 1, cycle - due, pair / 16, pair % 16,
+                                     eligible_reason(pair, outstanding)));
   endtask
 
   // The bench sees the end of a run only some cycles late, so a missed
--- a/tb/runnel_mbist_tb.sv
+++ b/tb/runnel_mbist_tb.sv
@@ -1025,11 +1025,13 @@
     end
   endtask
 
-  // Refresh lateness and the spacing of every bank over the program. A
+  // Refresh lateness and the spacing of every pair over the program. A
   // refresh is postponed at most until 24 are outstanding, 23 intervals
-  // after it fell due, and then waits for the banks of the outstanding
-  // pairs to close: the rest of a row visit from its ACT1, and tRP. Eight
-  // cycles more cover the row slots of an activate and a PRE ahead of it.
+  // after it fell due, and then waits until an owed pair is closed and not
+  // recent: the rest of a row visit from its ACT1 and tRP, or tRFC after a
+  // round boundary. Eight cycles more cover the row slots of an activate
+  // and a PRE ahead of it. Each pair is refreshed once a round, so its
+  // gap stays below two rounds and that lateness.
   task automatic check_refresh(int lane, int interval, longint from_cycle, longint to_cycle);
     refresh_event_t refreshes [$];
     longint         last [64];
@@ -1040,24 +1042,27 @@
     longint         lateness;
     int             outstanding;
     int             at_limit;
-    int             held;
+    int             past_recent;
     if (lane == 0) begin
       refreshes   = u_phy0.refreshes;
       max_open    = u_phy0.max_open_cycles;
       lateness    = u_phy0.max_refresh_lateness;
       outstanding = u_phy0.max_outstanding;
       at_limit    = u_phy0.refreshes_at_limit;
-      held        = u_phy0.refreshes_after_hold;
+      past_recent = u_phy0.refreshes_past_recent;
     end else begin
       refreshes   = u_phy1.refreshes;
       max_open    = u_phy1.max_open_cycles;
       lateness    = u_phy1.max_refresh_lateness;
       outstanding = u_phy1.max_outstanding;
       at_limit    = u_phy1.refreshes_at_limit;
-      held        = u_phy1.refreshes_after_hold;
+      past_recent = u_phy1.refreshes_past_recent;
     end
-    late_bound = 23 * interval + 2 + max_open + int'(cfg.timing0[13:8]) + 8;
-    bound      = 64 * interval + late_bound;
+    late_bound = 2 + max_open + int'(cfg.timing0[13:8]);
+    if (late_bound < int'(cfg.refresh[25:16]))
+      late_bound = int'(cfg.refresh[25:16]);
+    late_bound = 23 * interval + late_bound + 8;
+    bound      = 128 * interval + late_bound;
     worst = 0;
     for (int p = 0; p < 64; p++)
       last[p] = from_cycle;
@@ -1071,13 +1076,13 @@
     for (int p = 0; p < 64; p++)
       if (to_cycle - last[p] > worst)
         worst = to_cycle - last[p];
-    note($sformatf("lane %0d: %0d refreshes in %0d cycles, longest gap of one bank %0d (bound %0d), latest %0d cycles after due (bound %0d), at most %0d outstanding, %0d sent at the limit, %0d due while their pair was held",
+    note($sformatf("lane %0d: %0d refreshes in %0d cycles, longest gap of one bank %0d (bound %0d), latest %0d cycles after due (bound %0d), at most %0d outstanding, %0d sent at the limit, %0d past a recent pair",
                    lane, refreshes.size(), to_cycle - from_cycle, worst, bound, lateness, late_bound, outstanding,
-                   at_limit, held));
+                   at_limit, past_recent));
     if (lateness > late_bound)
       fail($sformatf("lane %0d: a refresh went %0d cycles after it fell due, bound %0d", lane, lateness, late_bound));
-    if (worst > bound)
-      fail($sformatf("lane %0d: a bank went %0d cycles without refresh, bound %0d", lane, worst, bound));
+    if (worst >= bound)
+      fail($sformatf("lane %0d: a pair went %0d cycles without refresh, bound below %0d", lane, worst, bound));
     if (refreshes.size() < (to_cycle - from_cycle - late_bound) / interval)
       fail($sformatf("lane %0d: %0d refreshes in %0d cycles at REFI_PB %0d", lane, refreshes.size(),
                      to_cycle - from_cycle, interval));
@@ -1587,9 +1592,12 @@
         foreach (refreshes[i])
           if (refreshes[i].cycle >= events[window_first].cycle && refreshes[i].outstanding > most)
             most = refreshes[i].outstanding;
-      note($sformatf("lane %0d: at most %0d refreshes outstanding over passes 4 to 7", lane, most));
+      note($sformatf("lane %0d: at most %0d refreshes outstanding over passes 4 to 7, %0d released behind the sweep",
+                     lane, most, (lane == 0) ? u_phy0.refreshes_released : u_phy1.refreshes_released));
       if (most >= 24)
         fail($sformatf("lane %0d: %0d refreshes outstanding over passes 4 to 7", lane, most));
+      if (((lane == 0) ? u_phy0.refreshes_released : u_phy1.refreshes_released) == 0)
+        fail($sformatf("lane %0d: no refresh went to a bank index released behind the sweep", lane));
     end
     gbps = ((rate[0] < rate[1]) ? rate[0] : rate[1]) * 144.0 * 1.125;
     $display("FIGURE pc_gbps %0.2f", gbps);
@@ -2567,8 +2575,9 @@
     check_refresh_run(16);
 
     // Banks 13 and 14 stay open for tRAS while refresh falls due every 7
-    // cycles, so refreshes wait for their banks and then go out back to
-    // back, also while the next bank of the same SID is still open.
+    // cycles. Pairs of the other bank indexes are idle and go at once, and
+    // the pairs of banks 13 and 14 wait until their bank index is closed
+    // and released.
     note("refresh behind open banks");
     default_settings();
     set_box(0, 1, 13, 14, 0, 7, 0, 1);
@@ -2581,6 +2590,9 @@
     put(2, instr_end());
     write_settings();
     run_checked(1);
+    if (u_phy0.refreshes_idle == 0 || u_phy1.refreshes_idle == 0 || u_phy0.refreshes_released == 0 ||
+        u_phy1.refreshes_released == 0)
+      fail("refreshes of idle bank indexes and of released bank indexes were not both seen");
     test_refresh_limit();
     test_refresh_tie();
     test_precharge_closing();
@@ -2592,16 +2604,16 @@
   endtask
 
   // Refreshes fall due every 7 cycles, while each row visit of a sweep over
-  // four banks of SID 0 lasts 256 cycles (64 columns of four reads). The
-  // refresh of a bank that the sweep has left waits until 24 are
-  // outstanding, which then bars the next activate of its pair, and one
-  // whose bank is open at that point waits for the visit to end. Some are
-  // so late that their pair falls due again while the last REFpb still
-  // holds it.
+  // the 16 banks of SID 0 lasts 256 cycles (64 columns of four reads). A
+  // bank index is released only for the four closings after its own, so
+  // the owed pairs run out of released bank indexes and refreshes reach
+  // the limit of 24. There they go to closed pairs that are not released.
+  // Near a round boundary the pairs refreshed last are owed again while
+  // still recent, and are passed over.
   task automatic test_refresh_limit();
     note("refresh postponed to the limit");
     default_settings();
-    set_box(0, 0, 0, 3, 0, 1, 0, 63);
+    set_box(0, 0, 0, 15, 0, 1, 0, 63);
     cfg.seed    = 32'h0024_0007;
     cfg.timing0 = {2'b0, 6'(RESET_TWR), 2'b0, 6'(RESET_TRAS), 2'b0, 6'd4, 2'b0, 6'(RESET_TRCD)};
     cfg.refresh = {6'b0, 10'd60, 16'd7};
@@ -2614,44 +2626,77 @@
     run_checked(1);
     check_refresh_run(7);
     for (int lane = 0; lane < 2; lane++) begin
-      int     at_limit;
-      int     held;
-      longint lateness;
-      at_limit = (lane == 0) ? u_phy0.refreshes_at_limit : u_phy1.refreshes_at_limit;
-      held     = (lane == 0) ? u_phy0.refreshes_after_hold : u_phy1.refreshes_after_hold;
-      lateness = (lane == 0) ? u_phy0.max_refresh_lateness : u_phy1.max_refresh_lateness;
+      int at_limit;
+      int owed_activates;
+      int past_recent;
+      int released;
+      at_limit       = (lane == 0) ? u_phy0.refreshes_at_limit : u_phy1.refreshes_at_limit;
+      owed_activates = (lane == 0) ? u_phy0.activates_owed_at_limit : u_phy1.activates_owed_at_limit;
+      past_recent    = (lane == 0) ? u_phy0.refreshes_past_recent : u_phy1.refreshes_past_recent;
+      released       = (lane == 0) ? u_phy0.refreshes_released : u_phy1.refreshes_released;
+      note($sformatf("lane %0d: %0d refreshes released, %0d at the limit, %0d activates to owed pairs at the limit, %0d refreshes past a recent pair",
+                     lane, released, at_limit, owed_activates, past_recent));
       if (at_limit == 0)
         fail($sformatf("lane %0d: no refresh went at the limit", lane));
-      if (lateness <= 23 * 7)
-        fail($sformatf("lane %0d: no refresh waited past the limit, latest %0d cycles after due", lane, lateness));
-      if (held == 0)
-        fail($sformatf("lane %0d: no refresh fell due while its pair was held", lane));
+      if (past_recent == 0)
+        fail($sformatf("lane %0d: no refresh passed over a recent pair", lane));
     end
   endtask
 
-  // The last visit of the write and read element ends with RD, because tWR
-  // has not passed since its WR, and gets its PRE tWR after that WR. The
-  // first visit of the read element, tWR - tWTR reads long, closes with
-  // RDA in the same cycle, and the refresh of its pair, due while it was
-  // open, must follow that RDA.
-  task automatic test_refresh_tie();
-    note("refresh behind an RDA in the cycle of a PRE");
+  // Element 0 writes and reads each address going down, so its last visit,
+  // bank 0, ends with RD and gets its PRE tWR after its last WR. Element 1
+  // reads going down from bank 15, and its first visit, tWR - tWTR reads
+  // long, closes with RDA in the cycle of that PRE. The PRE counts one
+  // cycle ahead of the RDA, so bank index 0 restarts from age 0 and then
+  // counts the RDA. Bank 0 was busy from its first activate, so pair 0 is
+  // still owed, and the single refresh of the run must go to it when it
+  // falls due from tRP after the PRE until the fourth RDA counts, 50
+  // cycles after it. A run with refresh off gives the cycle of the PRE,
+  // and the intervals place the refresh 5, 25, 49 and 50 cycles after it.
+  // In the last, bank index 0 is no longer released.
+  localparam int TIE_DELAYS [4] = '{5, 25, 49, 50};
+
+  task automatic refresh_tie_run(int interval);
     default_settings();
-    set_box(0, 0, 0, 1, 0, 0, 0, 5);
-    cfg.seed    = 32'h0000_7E1E;
-    cfg.timing0 = {2'b0, 6'd14, 2'b0, 6'(RESET_TRAS), 2'b0, 6'd4, 2'b0, 6'(RESET_TRCD)};
+    set_box(0, 0, 0, 15, 0, 0, 0, 15);
+    cfg.seed    = 32'h0000_7E1E + 32'(interval);
+    cfg.timing0 = {2'b0, 6'd24, 2'b0, 6'(RESET_TRAS), 2'b0, 6'd4, 2'b0, 6'(RESET_TRCD)};
     cfg.timing1 = {10'b0, 6'(RESET_TRRD), 2'b0, 6'd8, 2'b0, 6'(RESET_TRTW)};
-    cfg.refresh = {6'b0, 10'd60, 16'd150};
+    cfg.refresh = {6'b0, 10'd60, 16'(interval)};
     new_program();
-    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 2, OP_W0, OP_R0));
-    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
-    put(2, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0));
-    put(3, instr_end());
+    put(0, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 2, OP_W0, OP_R0));
+    put(1, instr_march(DIR_DOWN, COLUMN_FAST, BG_LFSR, 1, OP_R0));
+    put(2, instr_end());
     clear_faults();
     write_settings();
     run_checked(1);
-    if (u_phy0.refreshes_after_tie == 0 || u_phy1.refreshes_after_tie == 0)
-      fail("no refresh followed an RDA in the cycle of a PRE");
+  endtask
+
+  task automatic test_refresh_tie();
+    int     hits [2];
+    longint tie;
+    note("refresh behind a PRE in the cycle of an RDA, refresh off");
+    refresh_tie_run(0);
+    tie     = u_phy0.tie_offset;
+    hits[0] = 0;
+    hits[1] = 0;
+    if (tie < 0 || u_phy1.tie_offset != tie)
+      fail($sformatf("no PRE in the cycle of an RDA, or in different cycles on the lanes (%0d and %0d)", tie,
+                     u_phy1.tie_offset));
+    else
+      foreach (TIE_DELAYS[k]) begin
+        note($sformatf("refresh due %0d cycles after a PRE in the cycle of an RDA", TIE_DELAYS[k]));
+        refresh_tie_run(int'(tie) + TIE_DELAYS[k]);
+        hits[0] += u_phy0.refreshes_after_tie;
+        hits[1] += u_phy1.refreshes_after_tie;
+      end
+    for (int lane = 0; lane < 2; lane++) begin
+      note($sformatf("lane %0d: %0d refreshes to a bank index closed by PRE in the cycle of an RDA", lane,
+                     hits[lane]));
+      if (hits[lane] != 3)
+        fail($sformatf("lane %0d: %0d refreshes of 3 went to a bank index closed in the cycle of another closing",
+                       lane, hits[lane]));
+    end
   endtask
 
   // Rows of bank 0 closed at tRAS 30 and 31. The box holds bank 0 alone,
@@ -2703,21 +2748,22 @@
       fail("no row closed by PRE in the tRAS 30 and 31 cases");
   endtask
 
-  // A row-fast read sweep of one SID keeps an activate ready nearly every
-  // third cycle, while the refreshes of its pairs wait for the limit of 24.
+  // A column-fast read sweep over the 16 banks of SID 0, with row visits of
+  // 256 cycles, takes refreshes to the limit of 24 (as in the limit case).
   // Each time the 24th falls due, the first ACT1 after it is looked at. The
   // case needs one on each lane that every timing rule allowed in that
-  // very cycle, to a pair owed a refresh. That ACT1 must not go in the
-  // cycle, and the REFpb of the oldest refresh goes first where its bank
-  // is closed (the channel model's checks).
+  // very cycle, to a pair owed a refresh, and one such ACT1 sent before
+  // the REFpb of its pair, since the limit bars no activate. The REFpb of
+  // the lowest eligible pair takes the cycle where one exists (the channel
+  // model's checks).
   task automatic test_limit_crossing();
-    int ready_barred [2];
-    int ready_free [2];
+    int ready_owed [2];
+    int ahead [2];
     int total [2];
     for (int lane = 0; lane < 2; lane++) begin
-      ready_barred[lane] = 0;
-      ready_free[lane]   = 0;
-      total[lane]        = 0;
+      ready_owed[lane] = 0;
+      ahead[lane]      = 0;
+      total[lane]      = 0;
     end
     for (int variant = 0; variant < 6; variant++) begin
       int t_rrd;
@@ -2726,14 +2772,14 @@
       interval = 7 + variant % 3;
       note($sformatf("activate ready as the 24th refresh falls due, tRRD %0d, REFI_PB %0d", t_rrd, interval));
       default_settings();
-      set_box(0, 0, 0, 15, 0, 7, 0, 1);
+      set_box(0, 0, 0, 15, 0, 0, 0, 63);
       cfg.seed    = 32'h0024_0000 + 32'(variant);
-      cfg.timing0 = {2'b0, 6'(RESET_TWR), 2'b0, 6'd30, 2'b0, 6'd4, 2'b0, 6'd4};
+      cfg.timing0 = {2'b0, 6'(RESET_TWR), 2'b0, 6'(RESET_TRAS), 2'b0, 6'd4, 2'b0, 6'(RESET_TRCD)};
       cfg.timing1 = {10'b0, 6'(t_rrd), 2'b0, 6'(RESET_TWTR), 2'b0, 6'(RESET_TRTW)};
       cfg.refresh = {6'b0, 10'd60, 16'(interval)};
       new_program();
-      put(0, instr_march(DIR_UP, ROW_FAST, BG_LFSR, 1, OP_W0));
-      put(1, instr_march(DIR_UP, ROW_FAST, BG_LFSR, 1, OP_R0));
+      put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
+      put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 4, OP_R0, OP_R0, OP_R0, OP_R0));
       put(2, instr_end());
       clear_faults();
       write_settings();
@@ -2744,25 +2790,25 @@
         crossings = (lane == 0) ? u_phy0.crossings : u_phy1.crossings;
         foreach (crossings[i]) begin
           total[lane]++;
-          if (crossings[i].ready && crossings[i].barred) begin
-            if (ready_barred[lane] < 2)
-              note($sformatf("lane %0d: 24th refresh due in cycle %0d, ACT1 sid %0d bank %0d ready and barred, sent in cycle %0d, row slot kind %0d in the cycle",
+          if (crossings[i].ready && crossings[i].owed) begin
+            if (ready_owed[lane] < 2)
+              note($sformatf("lane %0d: 24th refresh due in cycle %0d, ACT1 sid %0d bank %0d ready and owed, sent in cycle %0d %s its REFpb, row slot kind %0d in the cycle",
                              lane, crossings[i].cycle, crossings[i].sid, crossings[i].bank, crossings[i].act_cycle,
-                             crossings[i].row_kind));
-            ready_barred[lane]++;
-            if (crossings[i].act_cycle == crossings[i].cycle || crossings[i].row_kind == ROW_ACT1)
-              fail($sformatf("lane %0d: ACT1 to a barred pair in cycle %0d, as the 24th refresh fell due", lane,
-                             crossings[i].cycle));
-          end else if (crossings[i].ready)
-            ready_free[lane]++;
+                             crossings[i].still_owed ? "before" : "after", crossings[i].row_kind));
+            ready_owed[lane]++;
+            if (crossings[i].still_owed)
+              ahead[lane]++;
+          end
         end
       end
     end
     for (int lane = 0; lane < 2; lane++) begin
-      note($sformatf("lane %0d: %0d crossings of the limit, %0d with an ACT1 ready to a barred pair, %0d to a free pair",
-                     lane, total[lane], ready_barred[lane], ready_free[lane]));
-      if (ready_barred[lane] == 0)
-        fail($sformatf("lane %0d: no ACT1 to a barred pair was ready as the 24th refresh fell due", lane));
+      note($sformatf("lane %0d: %0d crossings of the limit, %0d with an ACT1 ready to an owed pair, %0d of them sent before its REFpb",
+                     lane, total[lane], ready_owed[lane], ahead[lane]));
+      if (ready_owed[lane] == 0)
+        fail($sformatf("lane %0d: no ACT1 to an owed pair was ready as the 24th refresh fell due", lane));
+      else if (ahead[lane] == 0)
+        fail($sformatf("lane %0d: every ACT1 ready to an owed pair at the limit waited for its REFpb", lane));
     end
   endtask
 
--- a/tb/runnel_tb_pkg.sv
+++ b/tb/runnel_tb_pkg.sv
@@ -516,17 +516,28 @@
   } refresh_event_t;
 
   // the first ACT1 at or after a cycle in which the 24th outstanding
-  // refresh fell due, and whether it could have gone in that cycle
+  // refresh fell due, whether it could have gone in that cycle, and whether
+  // its pair was owed a refresh then and at the ACT1
   typedef struct {
     longint cycle;
     longint act_cycle;
     int     sid;
     int     bank;
     bit     ready;
-    bit     barred;
+    bit     owed;
+    bit     still_owed;
     int     row_kind;
   } limit_crossing_t;
 
+  // a closing of a bank index and the cycle from which refreshes count it,
+  // with the bank index of an RDA or WRA in the cycle of a PRE
+  typedef struct {
+    longint cycle;
+    longint command;
+    int     bank;
+    int     partner;
+  } closing_t;
+
   typedef struct {
     real          due_ns;
     int           index;
