--- a/tb/mrtf_tb.sv
+++ b/tb/mrtf_tb.sv
@@ -15,6 +15,7 @@
   localparam int LSEG_WORDS = 8;
   localparam int ROW_BOUND = 14;
   localparam int PAGE_BOUND = 6;
+  localparam int SKIP_ENTRIES = 4;
   localparam int SWITCH_CYCLES = 24;
   localparam int POWER_UP_RESET = 8;
   localparam int IDLE_LIMIT = 3000;
@@ -28,6 +29,7 @@
   localparam int F_RES_STALL = 13, F_SKIP_STALL = 14, F_SEL_DELAY = 15, F_FLAGS = 16;
   localparam int F_WIN_START = 17, F_WIN_LEN = 18, F_LOAD_FIRST = 19, F_LOAD_LAST = 20, F_SETTLE = 21;
   localparam int F_RATE_MIN = 22;
+  localparam int F_COL_HOLD = 23, F_COL_WAIT = 24, F_RES_HOLD = 25, F_SKIP_HOLD = 26;
 
   localparam int FLAG_WINDOW = 1, FLAG_LOAD_RATE = 2, FLAG_GROUP0_RATE = 4;
 
@@ -270,6 +272,7 @@
   bit cd_pace [PORTS];
   bit cd_done [PORTS];
   int owed [PORTS];
+  int col_free [LANES];
 
   // row bookkeeping
   int row_beats [RES_MAX];
@@ -303,6 +306,7 @@
   bit skip_held;
   logic skip_held_data;
   int page_latency_max;
+  int pages_owed;
 
   // throughput
   int pace_window [LANES];
@@ -409,6 +413,7 @@
   task automatic start_segment(int e);
     int base = seg * SEG_WORDS;
     string reset_note = "";
+    string hold_note = "";
     seg_start = e;
     for (int f = 0; f < SEG_WORDS; f++)
       seg_f[f] = seg_mem[base + f];
@@ -429,6 +434,7 @@
       sd_ptr[l] = l_sel_start[l];
       sd_accepted[l] = l_sel_start[l];
       res_ptr[l] = l_res_start[l];
+      col_free[l] = seg_f[F_COL_HOLD] > 0 && l_sel_end[l] > l_sel_start[l] ? -1 : e;
       pace_window[l] = 0;
       pace_load[l] = 0;
       for (int p = 0; p < 4; p++) begin
@@ -460,13 +466,21 @@
     skip_end = seg_f[F_SKIP_START] + seg_f[F_SKIP_COUNT];
     page_head = 0;
     page_tail = 0;
+    pages_owed = 0;
     reset_pending_at = seg_f[F_RESET_AT] > 0 ? e + seg_f[F_RESET_AT] : -1;
     phase = seg_f[F_SETUP_COUNT] > 0 ? PH_SETUP : PH_TRAFFIC;
     traffic_start = phase == PH_TRAFFIC ? e : -1;
     if (seg_f[F_RESET_AT] > 0)
       reset_note = $sformatf(", reset after %0d cycles", seg_f[F_RESET_AT]);
-    $display("segment %0d starts at cycle %0d: %0d setup beats, %0d beats in traffic, used ports %b%s",
-             seg, e, seg_f[F_SETUP_COUNT], seg_f[F_CONC_COUNT], used[3:0], reset_note);
+    if (seg_f[F_COL_HOLD] > 0)
+      hold_note = $sformatf(", columns wait %0d cycles after %0d selection beats", seg_f[F_COL_WAIT],
+                            seg_f[F_COL_HOLD]);
+    if (seg_f[F_RES_HOLD] > 0)
+      hold_note = {hold_note, $sformatf(", res_ready low for %0d cycles", seg_f[F_RES_HOLD])};
+    if (seg_f[F_SKIP_HOLD] > 0)
+      hold_note = {hold_note, $sformatf(", skip_ready low for %0d cycles", seg_f[F_SKIP_HOLD])};
+    $display("segment %0d starts at cycle %0d: %0d setup beats, %0d beats in traffic, used ports %b%s%s",
+             seg, e, seg_f[F_SETUP_COUNT], seg_f[F_CONC_COUNT], used[3:0], reset_note, hold_note);
   endtask
 
   // transfers at rising edge e
@@ -531,6 +545,11 @@
         sd_accepted[l] = sd_ptr[l] + 1;
         sd_ptr[l]++;
         sel_valid[l] = 1'b0;
+
+        // open the lane's columns F_COL_WAIT cycles after its F_COL_HOLD-th or last selection beat
+        if (col_free[l] < 0
+            && (sd_accepted[l] >= l_sel_start[l] + seg_f[F_COL_HOLD] || sd_ptr[l] >= l_sel_end[l]))
+          col_free[l] = e + seg_f[F_COL_WAIT];
       end
   endtask
 
@@ -540,8 +559,17 @@
       logic [64:0] beat = pst_mem[index];
       last_progress = e;
       pst_edge[index] = e;
-      if (!pd_in_packet)
+      if (!pd_in_packet) begin
         pd_is_stats = beat[63:60] == 4'd1;
+        if (pd_is_stats) begin
+          // a decision taken at this same edge frees its entry
+          int owed_now = pages_owed - (s_skip_valid === 1'b1 && s_skip_ready === 1'b1);
+          if (owed_now >= SKIP_ENTRIES && !near_reset(e))
+            fail($sformatf("statistics header taken with %0d page decisions owed and a skip FIFO of %0d",
+                           owed_now, SKIP_ENTRIES));
+          pages_owed++;
+        end
+      end
       pd_in_packet = !beat[64];
       if (beat[64] && pd_is_stats) begin
         page_q[page_tail % SKIP_MAX] = e;
@@ -562,7 +590,7 @@
   // result checks at rising edge e
 
   task automatic check_results(int e);
-    bit backpressure = seg_f[F_RES_STALL] != 0;
+    bit backpressure = seg_f[F_RES_STALL] != 0 || seg_f[F_RES_HOLD] != 0;
     if (!started)
       return;
     for (int l = 0; l < LANES; l++) begin
@@ -643,7 +671,7 @@
   endtask
 
   task automatic check_skips(int e);
-    bit backpressure = seg_f[F_SKIP_STALL] != 0;
+    bit backpressure = seg_f[F_SKIP_STALL] != 0 || seg_f[F_SKIP_HOLD] != 0;
     if (!started)
       return;
     if (!near_reset(e) && !near_reset(e - 1) && skip_held) begin
@@ -658,6 +686,8 @@
     skip_held_data = s_skip_page;
     if (s_skip_valid === 1'b1 && s_skip_ready) begin
       last_progress = e;
+      if (pages_owed > 0)
+        pages_owed--;
       if (skip_ptr >= skip_end) begin
         fail($sformatf("a page decision (skip %0d) appeared that no statistics packet owes", s_skip_page));
       end else begin
@@ -853,16 +883,19 @@
       end
       for (int p = 0; p < 4; p++) begin
         int d = 4 * l + p;
-        if (traffic && !col_valid[d] && !cd_done[d] && !chance(seg_f[F_COL_GAP])) begin
+        if (traffic && !col_valid[d] && !cd_done[d] && col_free[l] >= 0 && e >= col_free[l]
+            && !chance(seg_f[F_COL_GAP])) begin
           if (col_fetch(d))
             col_valid[d] = 1'b1;
           else
             cd_done[d] = 1'b1;
         end
       end
-      res_ready[l] = started && (phase == PH_END || !chance(seg_f[F_RES_STALL]));
+      res_ready[l] = started && (phase == PH_END || !chance(seg_f[F_RES_STALL]))
+                     && (phase == PH_END || e >= seg_start + seg_f[F_RES_HOLD]);
     end
-    skip_ready = started && (phase == PH_END || !chance(seg_f[F_SKIP_STALL]));
+    skip_ready = started && (phase == PH_END || !chance(seg_f[F_SKIP_STALL]))
+                 && (phase == PH_END || e >= seg_start + seg_f[F_SKIP_HOLD]);
 
     if (!pstat_valid && phase != PH_END) begin
       bit setup_beat = pd_ptr < pd_end;
@@ -949,6 +982,7 @@
     skip_first = 0;
     page_head = 0;
     page_tail = 0;
+    pages_owed = 0;
     pd_ptr = 0;
     pd_end = 0;
     pd_conc_ptr = 0;
