Refresh rule of release 1.1 in the march sequencer. Refreshes go in rounds of
64 pairs to the lowest eligible pair, with a tRFC timer per bank index, release
by closings of other bank indexes and no activate bar at the postponement limit.

--- a/rtl/march_sequencer.sv
+++ b/rtl/march_sequencer.sv
@@ -106,14 +106,11 @@
   // never limit the activates.
   localparam int SLOTS          = 16;
   localparam int BANKS          = 16;
-  localparam int REFRESH_GROUPS = 4;
+  localparam int PAIRS          = 64;
 
-  // A refresh that follows a column-fast sweep over the 16 banks of one SID
-  // may wait one lap for it, 16 visits of 64 columns plus a row visit, or
-  // 1,088 cycles. The limit is reached 23 intervals after the oldest
-  // refresh falls due, 1,564 cycles at REFI_PB 68, so the sweep always
-  // passes the refresh first. A limit of 16 would leave 1,020 cycles.
-  localparam int POSTPONE_LIMIT = 24;
+  // Refresh postponement and release
+  localparam int POSTPONE_LIMIT   = 24;
+  localparam int RELEASE_CLOSINGS = 4;
 
   typedef enum logic [2:0] {
     RUN_IDLE,
@@ -158,7 +155,6 @@
   logic [5:0]  write_to_read;
   logic [15:0] refresh_interval;
   logic [9:0]  refresh_cycle;
-  logic [9:0]  refresh_group_span;
   logic        refresh_on;
   logic [7:0]  lookahead_limit;
   logic        act_before_precharge;
@@ -203,7 +199,6 @@
       write_to_read               <= 6'd8;
       refresh_interval            <= 16'd68;
       refresh_cycle               <= 10'd180;
-      refresh_group_span          <= 10'd90;
       refresh_on                  <= 1'b1;
       lookahead_limit             <= 8'd44;
       act_before_precharge        <= 1'b1;
@@ -226,7 +221,6 @@
       write_to_read               <= cfg_t_wtr;
       refresh_interval            <= cfg_refresh_interval;
       refresh_cycle               <= cfg_t_rfc;
-      refresh_group_span          <= (cfg_t_rfc < 10'd2) ? 10'd1 : (cfg_t_rfc + 10'd1) >> 1;
       refresh_on                  <= (cfg_refresh_interval != 16'd0);
       lookahead_limit             <= {1'b0, first_column_or_close} + {2'b0, cfg_t_rrd} + 8'd10;
       act_before_precharge        <= (cfg_t_rrd >= 6'd2);
@@ -488,7 +482,6 @@
   logic        refresh_due;
   logic        refresh_postponed;
   logic        refresh_blocked;
-  logic [6:0]  refresh_inflight;
 
   // Activate in flight
   logic [1:0]  act_phase;
@@ -498,9 +491,6 @@
   logic             precharge_any;
   logic             row_free;
   logic [3:0]       precharge_bank;
-  logic             refresh_bank_closed;
-  logic             refresh_bank_idle;
-  logic             refresh_follows;
   logic             refresh_ok;
   logic             open_ok;
 
@@ -548,21 +538,8 @@
     end
   end
 
-  // A refresh goes to a closed bank, tRP after its precharge. The bank
-  // timers count per bank index, for the SID that last opened it. A bank
-  // index is idle for the refresh's SID when it was opened under another
-  // SID since, or not at all since the PREA, and the bank is then closed
-  // once the PREA has settled. The bank of the refresh is kept one-hot
-  // beside refresh_pair, and the idle test is registered for the SID of the
-  // next cycle's refresh. It sees an activate a cycle late, while ACT2
-  // holds the row slot anyway.
-  logic [BANKS-1:0] refresh_bank_select;
+  // Bank indexes used since the PREA
   logic [BANKS-1:0] bank_used;
-  logic [BANKS-1:0] bank_idle;
-  logic [BANKS-1:0] bank_closed;
-  logic [1:0]       refresh_sid_after;
-
-  assign refresh_sid_after = refresh_pair[5:4] + 2'd1;
 
   always_ff @(posedge clk) begin
     for (int b = 0; b < BANKS; b++) begin
@@ -574,61 +551,135 @@
     end
   end
 
+  // Closings since each bank index closed
+  logic [BANKS-1:0] bank_closing;
+  logic [1:0]       closings;
+  logic [2:0]       closing_age[BANKS];
+
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      bank_closing[b] = (event_close & event_bank[b]) | (row_precharge & (precharge_bank == 4'(b)));
+    end
+  end
+
+  assign closings = {1'b0, event_close} + {1'b0, row_precharge};
+
+  // Both closings of one cycle count for the other bank indexes, and a bank
+  // index that closes itself in that cycle starts again from 0.
   always_ff @(posedge clk) begin
     for (int b = 0; b < BANKS; b++) begin
-      if (reset) begin
-        bank_idle[b] <= 1'b0;
-      end else if (row_refresh & (refresh_pair[3:0] == 4'd15)) begin
-        bank_idle[b] <= ~bank_used[b] | (bank_sid[b] != refresh_sid_after);
+      if (reset | ~running_program | bank_closing[b]) begin
+        closing_age[b] <= '0;
+      end else if (closing_age[b] + {1'b0, closings} >= 3'(RELEASE_CLOSINGS)) begin
+        closing_age[b] <= 3'(RELEASE_CLOSINGS);
       end else begin
-        bank_idle[b] <= ~bank_used[b] | (bank_sid[b] != refresh_pair[5:4]);
+        closing_age[b] <= closing_age[b] + {1'b0, closings};
+      end
+    end
+  end
+
+  // Refreshes within tRFC
+  logic [BANKS-1:0] refresh_bank_select;
+  logic [BANKS-1:0] refresh_cycle_expired;
+  logic [PAIRS-1:0] refresh_select;
+  logic [PAIRS-1:0] recent_sent;
+  logic [PAIRS-1:0] recent;
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_refresh_cycle
+    countdown_timer #(.WIDTH(10)) u_refresh_cycle (
+      .clk          (clk),
+      .reset        (reset | ~running_program),
+      .load         (row_refresh & refresh_bank_select[b]),
+      .load_value   (refresh_cycle),
+      .extend       (1'b0),
+      .extend_value (10'd0),
+      .expired      (refresh_cycle_expired[b])
+    );
+  end
+
+  // A pair sent a refresh stays marked until its bank index's timer has
+  // run out, and the timer masks the mark in the cycle it runs out.
+  always_ff @(posedge clk) begin
+    for (int j = 0; j < PAIRS; j++) begin
+      if (reset | ~running_program) begin
+        recent_sent[j] <= 1'b0;
+      end else if (row_refresh & refresh_select[j]) begin
+        recent_sent[j] <= 1'b1;
+      end else if (refresh_cycle_expired[j % BANKS]) begin
+        recent_sent[j] <= 1'b0;
       end
     end
   end
 
   always_comb begin
-    for (int b = 0; b < BANKS; b++) begin
-      bank_closed[b] = bank_idle[b] ? prea_settled : (~bank_open[b] & act_expired[b]);
+    for (int j = 0; j < PAIRS; j++) begin
+      recent[j] = recent_sent[j] & ~refresh_cycle_expired[j % BANKS];
     end
   end
 
-  assign refresh_bank_closed = |(refresh_bank_select & bank_closed);
-  assign refresh_bank_idle   = |(refresh_bank_select & bank_idle);
+  // Pairs owed in this round
+  logic [PAIRS-1:0] owed;
+  logic             owed_last;
 
-  // An RDA or WRA in the cycle of a PRE belongs to a later row visit than
-  // the PRE, so it counts as the latest precharge.
-  logic [5:0] last_precharge_pair;
-  logic       last_precharge_valid;
+  assign owed_last = ((owed & (owed - PAIRS'(1))) == '0);
 
   always_ff @(posedge clk) begin
     if (reset | ~running_program) begin
-      last_precharge_pair  <= '0;
-      last_precharge_valid <= 1'b0;
-    end else if (issue & auto_precharge) begin
-      last_precharge_pair  <= {head.sid, head.bank};
-      last_precharge_valid <= 1'b1;
-    end else if (row_precharge) begin
-      last_precharge_pair  <= {bank_sid[precharge_bank], precharge_bank};
-      last_precharge_valid <= 1'b1;
+      owed <= '1;
+    end else if (row_refresh & owed_last) begin
+      owed <= '1;
+    end else if (row_refresh) begin
+      owed <= owed & ~refresh_select;
+    end
+  end
+
+  // Eligible pairs, the lowest index first. A refresh waits for its bank
+  // index to be closed under every SID, whichever SID opened it last.
+  logic [BANKS-1:0] bank_ready;
+  logic [PAIRS-1:0] eligible;
+  logic [PAIRS-1:0] eligible_below;
+
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      bank_ready[b] = ~bank_open[b] & act_expired[b] & prea_settled &
+                      (~bank_used[b] | (closing_age[b] < 3'(RELEASE_CLOSINGS)) | refresh_postponed);
     end
   end
 
-  assign refresh_follows = last_precharge_valid & (last_precharge_pair == refresh_pair);
-
-  // The head refresh goes to an idle bank, right behind the precharge of
-  // its own bank, or once it is postponed to the limit. A refresh never
-  // waits for a group (see below), and none goes to a pair still within
-  // tRFC of its last refresh. The in-flight count also takes a sent
-  // refresh a cycle late.
-  logic all_pairs_inflight;
-  logic refresh_released;
-
-  assign all_pairs_inflight = refresh_inflight[6] | (refresh_sent & (refresh_inflight == 7'd63));
-  assign refresh_released   = refresh_bank_idle | refresh_follows | refresh_postponed;
-  assign refresh_ok         = refresh_waiting & refresh_bank_closed & refresh_released & ~all_pairs_inflight;
+  always_comb begin
+    for (int j = 0; j < PAIRS; j++) begin
+      eligible[j] = owed[j] & ~recent[j] & bank_ready[j % BANKS];
+    end
+  end
+
+  always_comb begin
+    for (int j = 0; j < PAIRS; j++) begin
+      eligible_below[j] = |(eligible & ~({PAIRS{1'b1}} << j));
+    end
+  end
+
+  assign refresh_select = eligible & ~eligible_below;
+
+  always_comb begin
+    refresh_pair = '0;
+    for (int j = 0; j < PAIRS; j++) begin
+      if (refresh_select[j]) begin
+        refresh_pair = refresh_pair | 6'(j);
+      end
+    end
+  end
 
-  // The candidate's checks against due and recent refreshes are registered,
-  // so a new candidate waits one cycle before its activate.
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      refresh_bank_select[b] = refresh_select[b] | refresh_select[b + 16] |
+                               refresh_select[b + 32] | refresh_select[b + 48];
+    end
+  end
+
+  assign refresh_ok = refresh_waiting & (|eligible);
+
+  // The candidate's check against recent refreshes is registered, so a new
+  // candidate waits one cycle before its activate.
   assign open_ok = segment_valid & ~candidate_new & ~opened_pending & ~queue_full & lookahead_ok &
                    ~|(segment_bank_select & bank_open) & (|(segment_bank_select & act_expired)) &
                    act_to_act_expired & ~refresh_blocked & ~stop_request;
@@ -926,10 +977,10 @@
     end
   end
 
-  // Refreshes that fall due behind one that waits for its bank are counted,
-  // never dropped. The count stays far below its width, because once
-  // POSTPONE_LIMIT refreshes are outstanding every due pair is barred from
-  // activates, and the oldest then waits at most for one row visit.
+  // Refreshes that fall due while no pair is eligible are counted, never
+  // dropped. The count stays far below its width, because once
+  // POSTPONE_LIMIT refreshes are outstanding every owed pair that is closed
+  // and not recent is eligible, and one closes within a row visit.
   // A sent refresh leaves the count a cycle late, to keep the refresh
   // decision out of the counter; the count is then one high for a cycle,
   // and refresh_waiting, a flop of its own, allows for that. The count is
@@ -974,8 +1025,6 @@
       refresh_sent        <= 1'b0;
       refresh_waiting     <= 1'b0;
       refresh_postponed   <= 1'b0;
-      refresh_pair        <= '0;
-      refresh_bank_select <= BANKS'(1);
     end else begin
       if (pending_up) begin
         pending_low <= pending_low + 6'd1;
@@ -992,145 +1041,21 @@
       refresh_sent      <= row_refresh;
       refresh_waiting   <= row_refresh ? waiting_after : waiting_unless_sent;
       refresh_postponed <= postponed_next;
-      if (row_refresh) begin
-        refresh_pair        <= refresh_pair + 6'd1;
-        refresh_bank_select <= {refresh_bank_select[BANKS-2:0], refresh_bank_select[BANKS-1]};
-      end
-    end
-  end
-
-  // --------------------------------------------------------------------------
-  // Refreshes within tRFC
-  // --------------------------------------------------------------------------
-
-  // Refreshes go out in pair order, so the pairs refreshed less than tRFC
-  // ago are the refresh_inflight pairs just behind refresh_pair, starting
-  // at refresh_oldest. They are kept in groups: a refresh joins the newest
-  // group while that group is younger than half of tRFC, and restarts its
-  // tRFC timer, else it opens a new group. A pair is then held for at most
-  // half of tRFC more than it must be. Groups open at least half of tRFC
-  // apart and live at most that plus tRFC, so at most three live at once
-  // and the fourth entry is never needed for a new one.
-  logic [5:0]  refresh_oldest;
-  logic [6:0]  group_count[REFRESH_GROUPS];
-  logic [REFRESH_GROUPS-1:0] group_expired;
-  logic [1:0]  group_first;
-  logic [1:0]  group_last;
-  logic [2:0]  group_used;
-  logic [9:0]  group_age;
-  logic        group_open;
-  logic        group_retire;
-  logic [6:0]  group_retire_count;
-
-  assign group_open         = (group_used != 3'd0) & ~group_expired[group_last] & (group_age < refresh_group_span);
-  assign group_retire       = (group_used != 3'd0) & group_expired[group_first];
-  assign group_retire_count = group_count[group_first];
-
-  always_ff @(posedge clk) begin
-    if (reset | ~running_program) begin
-      group_first <= '0;
-      group_last  <= '0;
-      group_used  <= '0;
-      group_age   <= '0;
-    end else begin
-      if (group_retire) begin
-        group_first <= group_first + 2'd1;
-      end
-
-      if (row_refresh & ~group_open) begin
-        group_last <= (group_used == 3'd0) ? group_first : group_last + 2'd1;
-        group_age  <= 10'd1;
-      end else if (group_age < refresh_group_span) begin
-        group_age <= group_age + 10'd1;
-      end
-
-      if ((row_refresh & ~group_open) & ~group_retire) begin
-        group_used <= group_used + 3'd1;
-      end else if (~(row_refresh & ~group_open) & group_retire) begin
-        group_used <= group_used - 3'd1;
-      end
     end
   end
 
-  // When the ring is empty, the retiring pointer already points at the
-  // entry that the next group takes.
-  for (genvar g = 0; g < REFRESH_GROUPS; g++) begin : g_refresh_group
-    logic joins;
-    logic opens_here;
-
-    assign joins      = row_refresh & group_open & (group_last == 2'(g));
-    assign opens_here = row_refresh & ~group_open &
-                        (((group_used == 3'd0) & (group_first == 2'(g))) |
-                         ((group_used != 3'd0) & (group_last + 2'd1 == 2'(g))));
-
-    always_ff @(posedge clk) begin
-      if (reset) begin
-        group_count[g] <= '0;
-      end else if (opens_here) begin
-        group_count[g] <= 7'd1;
-      end else if (joins) begin
-        group_count[g] <= group_count[g] + 7'd1;
-      end
-    end
-
-    countdown_timer #(.WIDTH(10)) u_refresh_cycle (
-      .clk          (clk),
-      .reset        (reset | ~running_program),
-      .load         (opens_here | joins),
-      .load_value   (refresh_cycle),
-      .extend       (1'b0),
-      .extend_value (10'd0),
-      .expired      (group_expired[g])
-    );
-  end
-
-  always_ff @(posedge clk) begin
-    if (reset | ~running_program) begin
-      refresh_oldest   <= '0;
-      refresh_inflight <= '0;
-    end else begin
-      if (group_retire) begin
-        refresh_oldest <= refresh_oldest + group_retire_count[5:0];
-      end
-
-      if (group_retire) begin
-        refresh_inflight <= refresh_inflight + {6'd0, refresh_sent} - group_retire_count;
-      end else if (refresh_sent) begin
-        refresh_inflight <= refresh_inflight + 7'd1;
-      end
-    end
-  end
+  // No ACT1 goes to a recent pair. The check is registered with the
+  // candidate and takes the refresh sent in its cycle, so an ACT1 waits one
+  // cycle longer than the recent mark.
+  logic [5:0] candidate_pair;
 
-  // No ACT1 goes to a pair refreshed less than tRFC ago, nor, while refresh
-  // is postponed to its limit, to a due pair. These pairs form one run from
-  // refresh_oldest, whose length is registered together with the check of
-  // the candidate. The recent pairs take a sent refresh before the in-flight
-  // count does, and the refresh sent now joins them as the pair at their
-  // end. The refresh that falls due in this cycle is counted in already. A
-  // sent refresh moves from the pending count to the in-flight count in one
-  // step, so the sum is exact.
-  logic [5:0] candidate_offset;
-  logic [6:0] pending_capped;
-  logic [7:0] barred_length;
-  logic [6:0] recent_length;
-  logic       recent_barred;
-  logic       sent_barred;
-  logic       due_barred;
-
-  assign candidate_offset = {segment_sid, segment_bank} - refresh_oldest;
-  assign pending_capped   = pending_small ? {1'b0, pending_low} : 7'd64;
-  assign barred_length    = {1'b0, refresh_inflight} + {1'b0, pending_capped} + {7'd0, refresh_due};
-  assign recent_length    = refresh_inflight + {6'd0, refresh_sent};
-
-  assign recent_barred = recent_length > {1'b0, candidate_offset};
-  assign sent_barred   = row_refresh & (recent_length == {1'b0, candidate_offset});
-  assign due_barred    = postponed_next & (barred_length > {2'b0, candidate_offset});
+  assign candidate_pair = {segment_sid, segment_bank};
 
   always_ff @(posedge clk) begin
     if (reset) begin
       refresh_blocked <= 1'b0;
     end else begin
-      refresh_blocked <= refresh_running & (recent_barred | sent_barred | due_barred);
+      refresh_blocked <= refresh_running & (recent[candidate_pair] | (row_refresh & (refresh_pair == candidate_pair)));
     end
   end
 
