--- a/tb/README.rst
+++ b/tb/README.rst
@@ -188,12 +188,24 @@
 sweeps           throughput with refresh on of a sweep over four SIDs, one going
                  down, a read and a write per address, one with the SID fastest
                  and the workload's sweep at REFI_PB 34 and 48, each with its
-                 ``FIGURE`` line, and two of them with refresh off
+                 ``FIGURE`` line, and two of them with refresh off, then a
+                 PAUSE of 80 refresh intervals after a read and write sweep,
+                 with every refresh of its count held to the bound of release
+                 2.2
 ================ ================================================================
 
 The sign-off runs twelve runs at most, so timing_reset has no entry of its own
 in the design description and runs at the end of the apb run.
 
+The channel model follows the refresh rule of release 2.2, in which a PAUSE
+count clears the activated mark of every bank index (interface, section 4.2).
+It takes the first cycle of each count from the program and the commands at the
+pins, as the cycle after the one in which the last access before the PAUSE has
+gone and the last closing counts, and reports any command other than REFpb
+during a count. Release 2.1's RTL therefore fails every run that refreshes
+during a PAUSE. On that RTL the PAUSE case of the sweeps run sends its
+refreshes about 23 intervals late, which ``make eco-pause-2-1`` requires.
+
 The workload run also prints ``FIGURE traffic_start_ns`` and
 ``FIGURE traffic_end_ns``, the window of its traffic for the power analysis.
 
--- a/tb/hbm_channel_model.sv
+++ b/tb/hbm_channel_model.sv
@@ -50,6 +50,7 @@
 
   fault_t faults [$];
   longint drop_read;      // read number to lose, -1 none
+  pause_t pauses [$];     // PAUSEs of the run's program, in order
 
   // fields that a run programs outside the device figures on purpose, which
   // are then held to their cycle rules only
@@ -83,6 +84,8 @@
   int             closings_checked;
   limit_crossing_t crossings [$];
   longint         program_start_cycle;
+  longint         pause_starts [$];
+  longint         pause_ends [$];
   int             errors;
 
   int             device_reports [FIELDS];
@@ -164,6 +167,7 @@
   longint last_closing_cycle;
   longint last_prea_cycle;
   closing_t closings [$];
+  longint pause_clear_cycle;
   int     column_precharge_pair;
   int     row_precharge_pair;
 
@@ -296,6 +300,10 @@
     last_closing_cycle      = LONG_AGO;
     closings.delete();
     crossings.delete();
+    pauses.delete();
+    pause_starts.delete();
+    pause_ends.delete();
+    pause_clear_cycle    = -1;
     crossing_open        = 0;
     previous_outstanding = 0;
     program_started      = 0;
@@ -595,6 +603,31 @@
         index_age[b] = (index_age[b] + count > RELEASE_CLOSINGS) ? RELEASE_CLOSINGS : index_age[b] + count;
   endtask
 
+  // A PAUSE count starts in the cycle after the first one in which every
+  // access before the PAUSE has been issued, no activate is in flight and
+  // no bank is open, a closing counting from the cycle that add_closing
+  // gives. Release 2.2 clears the activated marks of every bank index, and
+  // a REFpb sees them cleared from the cycle after the start.
+  task automatic follow_pause();
+    if (pause_clear_cycle == cycle)
+      for (int b = 0; b < 16; b++)
+        index_activated[b] = 0;
+    if (!program_started || pauses.size() == 0 || events.size() < pauses[0].accesses)
+      return;
+    if (pause_ends.size() > 0 && cycle < pause_ends[$])
+      return;
+    if (closings.size() != 0 || act_phase != 0)
+      return;
+    for (int s = 0; s < 4; s++)
+      for (int b = 0; b < 16; b++)
+        if (bank_open[s][b] || bank_activating[s][b])
+          return;
+    pause_starts.push_back(cycle + 1);
+    pause_ends.push_back(cycle + 2 + longint'(pauses[0].cycles));
+    pause_clear_cycle = cycle + 2;
+    void'(pauses.pop_front());
+  endtask
+
   function automatic int row_slot_kind(logic [23:0] command);
     case (command[23:22])
       ROP_NOP:   return ROW_NOP;
@@ -843,6 +876,11 @@
         column_precharge_pair = -1;
         row_precharge_pair    = -1;
         apply_closings();
+        follow_pause();
+        if (pause_starts.size() > 0 && cycle >= pause_starts[$] && cycle < pause_ends[$] && !$isunknown(wr_cmd) &&
+            (wr_cmd[13:0] != '0 || !(row_slot_kind(wr_cmd) inside {ROW_NOP, ROW_REFPB})))
+          report($sformatf("command %h in cycle %0d of a PAUSE count", wr_cmd, cycle - pause_starts[$]),
+                 "command in a PAUSE count");
         if (program_started && refi != 0 && !expect_idle &&
             refreshes_outstanding() >= POSTPONE_LIMIT && previous_outstanding < POSTPONE_LIMIT)
           open_crossing(refreshes_outstanding());
--- a/tb/runnel_mbist_tb.sv
+++ b/tb/runnel_mbist_tb.sv
@@ -485,6 +485,7 @@
   access_t     expected [$];
   int          expected_elements;
   int          element_index [$];
+  pause_t      pauses [$];
 
   task automatic default_settings();
     cfg.run_config    = RESET_RUN_CONFIG;
@@ -579,13 +580,15 @@
     prog.start = int'(cfg.prog_start);
     prog.low   = cfg.addr_lo[27:0];
     prog.high  = cfg.addr_hi[27:0];
-    void'(expand_program(prog, expected, expected_elements, element_index));
+    void'(expand_program(prog, expected, expected_elements, element_index, pauses));
   endtask
 
   task automatic start_run(bit expect_error = 0, logic [31:0] control = CONTROL_START);
     prepare_expected();
     u_phy0.clear_log();
     u_phy1.clear_log();
+    u_phy0.pauses = pauses;
+    u_phy1.pauses = pauses;
     for (int lane = 0; lane < 2; lane++)
       row_filter[lane].delete();
     u_phy0.expect_idle = !lane_enabled(0);
@@ -1137,6 +1140,123 @@
     end
   endtask
 
+  // Refresh in the first PAUSE count of the run, with s its first cycle.
+  // Every bank index is closed from s + tRP + tWR - 3 on, tWR taken as at
+  // least 1, and the marks read cleared from s + 1, so every owed pair that
+  // is not recent is eligible from c, the later of the two. The j-th REFpb
+  // sent in cycle s or later goes by cycle c + j - 1 or in the cycle in
+  // which its refresh falls due, whichever is later, while fewer than
+  // 64 - ceil((4*tRFC - 3)/REFI_PB) refreshes are outstanding. Every
+  // refresh whose bound lies inside the count, and every REFpb sent in it,
+  // is checked.
+  task automatic check_pause_refresh(int lane);
+    timing_set_t    t;
+    refresh_event_t refreshes [$];
+    longint         origin;
+    longint         start;
+    longint         finish;
+    longint         closed;
+    longint         due;
+    longint         bound;
+    longint         sent;
+    longint         late;
+    longint         worst;
+    longint         worst_missed;
+    longint         margin;
+    int             earlier;
+    int             waiting;
+    int             limit;
+    int             number;
+    int             pair;
+    int             checked;
+    int             missed;
+    bit             refreshed [64];
+    int             pairs;
+    t = timing_of(cfg.timing0, cfg.timing1, cfg.refresh);
+    if (lane == 0) begin
+      refreshes = u_phy0.refreshes;
+      origin    = u_phy0.program_start_cycle;
+      start     = (u_phy0.pause_starts.size() > 0) ? u_phy0.pause_starts[0] : -1;
+      finish    = (u_phy0.pause_ends.size() > 0) ? u_phy0.pause_ends[0] : -1;
+    end else begin
+      refreshes = u_phy1.refreshes;
+      origin    = u_phy1.program_start_cycle;
+      start     = (u_phy1.pause_starts.size() > 0) ? u_phy1.pause_starts[0] : -1;
+      finish    = (u_phy1.pause_ends.size() > 0) ? u_phy1.pause_ends[0] : -1;
+    end
+    if (start < 0 || t.refi == 0) begin
+      fail($sformatf("lane %0d: no PAUSE count with refresh on to check", lane));
+      return;
+    end
+
+    closed  = start + t.trp + ((t.twr > 1) ? t.twr : 1) - 3;
+    if (closed < start + 1)
+      closed = start + 1;
+    limit   = 64 - (4 * t.trfc - 3 + t.refi - 1) / t.refi;
+    earlier = 0;
+    foreach (refreshes[i])
+      if (refreshes[i].cycle < start)
+        earlier++;
+    waiting = int'((start - origin) / t.refi) - earlier;
+    for (int p = 0; p < 64; p++)
+      refreshed[p] = 0;
+
+    checked      = 0;
+    missed       = 0;
+    pairs        = 0;
+    worst        = 0;
+    worst_missed = 0;
+    margin       = finish - start;
+    number       = earlier + 1;
+    forever begin
+      due   = origin + longint'(number) * t.refi;
+      bound = closed + number - earlier - 1;
+      if (bound < due)
+        bound = due;
+      sent = (number <= refreshes.size()) ? refreshes[number - 1].cycle : -1;
+      if (bound >= finish && (sent < 0 || sent >= finish))
+        break;
+      checked++;
+      late = ((sent >= 0) ? sent : finish) - due;
+      if (late > worst)
+        worst = late;
+      if (sent >= 0 && bound - sent < margin)
+        margin = bound - sent;
+      pair = (sent >= 0) ? 16 * refreshes[number - 1].sid + refreshes[number - 1].bank : -1;
+      if (sent >= 0 && sent < finish) begin
+        if (!refreshed[pair])
+          pairs++;
+        refreshed[pair] = 1;
+        if (refreshes[number - 1].outstanding >= limit)
+          fail($sformatf("lane %0d: refresh %0d of the PAUSE count sent with %0d outstanding, where the bound holds below %0d",
+                         lane, number, refreshes[number - 1].outstanding, limit));
+      end
+      if (sent < 0 || sent > bound) begin
+        missed++;
+        if (late > worst_missed)
+          worst_missed = late;
+        if (missed <= 4 && sent >= 0)
+          fail($sformatf("lane %0d: PAUSE refresh %0d over the bound, pair %0d (sid %0d bank %0d) due in cycle %0d, sent in cycle %0d, %0.2f intervals late (%0d cycles), bound cycle %0d",
+                         lane, number, pair, pair / 16, pair % 16, due - origin, sent - origin,
+                         real'(late) / real'(t.refi), late, bound - origin));
+        else if (missed <= 4)
+          fail($sformatf("lane %0d: PAUSE refresh %0d over the bound, due in cycle %0d, not sent by the end of the count in cycle %0d, %0.2f intervals late (%0d cycles), bound cycle %0d",
+                         lane, number, due - origin, finish - origin, real'(late) / real'(t.refi), late,
+                         bound - origin));
+      end
+      number++;
+    end
+
+    note($sformatf("lane %0d: PAUSE count in cycles %0d to %0d, every pair eligible from %0d, %0d refreshes outstanding at its start (bound holds below %0d), %0d refreshes checked, %0d pairs refreshed, latest %0d cycles (%0.2f intervals) after due, least margin to the bound %0d cycles",
+                   lane, start - origin, finish - origin - 1, closed - origin, waiting, limit, checked, pairs, worst,
+                   real'(worst) / real'(t.refi), margin));
+    if (checked == 0)
+      fail($sformatf("lane %0d: no refresh in the PAUSE count", lane));
+    if (missed > 0)
+      fail($sformatf("lane %0d: %0d of %0d refreshes of the PAUSE count over the bound, worst %0.2f intervals late (%0d cycles)",
+                     lane, missed, checked, real'(worst_missed) / real'(t.refi), worst_missed));
+  endtask
+
   // ==========================================================================
   // Model case files
   // ==========================================================================
@@ -1787,6 +1907,33 @@
                   {6'b0, 10'(grade.trfc), 16'd34}, timing);
     measure_sweep("pc_gbps_refi48", instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R0), 4,
                   {6'b0, 10'(grade.trfc), 16'd48}, timing);
+    test_pause_refresh();
+  endtask
+
+  // A read and a write per address over 32 columns of one row in 16 banks
+  // leaves 15 to 17 refreshes outstanding, and a PAUSE of 80 intervals
+  // follows, longer than the run of design review row W2. The PAUSE count
+  // sends those refreshes at once and each later one when it falls due,
+  // and the read pass after it meets the refreshes ahead of it as in a
+  // first lap. Release 2.1 sends them about 23 intervals late.
+  task automatic test_pause_refresh();
+    note($sformatf("PAUSE of 80 refresh intervals, REFI_PB %0d", grade.refi));
+    default_settings();
+    set_box(0, 0, 0, 15, 0, 0, 0, 31);
+    cfg.seed          = 32'h5EE9_0080;
+    cfg.tsv_threshold = 1000;
+    new_program();
+    put(0, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_W0));
+    put(1, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 2, OP_R0, OP_W1));
+    put(2, instr_pause(80 * grade.refi));
+    put(3, instr_march(DIR_UP, COLUMN_FAST, BG_LFSR, 1, OP_R1));
+    put(4, instr_end());
+    clear_faults();
+    write_settings();
+    run_checked(0);
+    check_refresh_run(grade.refi);
+    for (int lane = 0; lane < 2; lane++)
+      check_pause_refresh(lane);
   endtask
 
   // --------------------------------------------------------------------------
--- a/tb/runnel_tb_pkg.sv
+++ b/tb/runnel_tb_pkg.sv
@@ -405,6 +405,12 @@
     logic [27:0] high;
   } program_t;
 
+  // a PAUSE of the walked program and the accesses issued before it
+  typedef struct {
+    int accesses;
+    int cycles;
+  } pause_t;
+
   // one field of the address box, walked up or down
   function automatic int field_value(int low, int high, int index, bit direction);
     return (direction == DIR_UP) ? low + index : high - index;
@@ -464,14 +470,16 @@
   // Walks the program as the sequencer does; returns 1 when it ends on an
   // illegal opcode. element_index maps each element to its program index.
   function automatic bit expand_program(program_t prog, ref access_t accesses[$], ref int elements,
-                                        ref int element_index[$]);
+                                        ref int element_index[$], ref pause_t pauses[$]);
     int pc;
     int loop_counter;
     int steps;
     logic [26:0] instr;
+    pause_t      pause;
 
     accesses.delete();
     element_index.delete();
+    pauses.delete();
     elements     = 0;
     pc           = prog.start;
     loop_counter = 0;
@@ -496,7 +504,12 @@
             pc++;
           end
         end
-        OPC_PAUSE: pc++;
+        OPC_PAUSE: begin
+          pause.accesses = accesses.size();
+          pause.cycles   = int'(instr[19:0]);
+          pauses.push_back(pause);
+          pc++;
+        end
         default: return 1;
       endcase
     end
