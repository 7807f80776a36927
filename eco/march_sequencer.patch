--- a/rtl/march_sequencer.sv
+++ b/rtl/march_sequencer.sv
@@ -538,12 +538,17 @@
     end
   end
 
-  // Bank indexes used since the PREA
+  // Bank indexes used since the PREA or the start of a PAUSE count. The
+  // count clears them, so that every closed bank index takes refreshes
+  // while the sweep stands still.
   logic [BANKS-1:0] bank_used;
+  logic             pause_counting;
+
+  assign pause_counting = (fetch_state == FETCH_PAUSE_COUNT);
 
   always_ff @(posedge clk) begin
     for (int b = 0; b < BANKS; b++) begin
-      if (reset | prea_active) begin
+      if (reset | prea_active | pause_counting) begin
         bank_used[b] <= 1'b0;
       end else if (row_act & segment_bank_select[b]) begin
         bank_used[b] <= 1'b1;
