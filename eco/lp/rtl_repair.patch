--- a/rtl/lane_ingress.v
+++ b/rtl/lane_ingress.v
@@ -19,6 +19,7 @@
     output reg          sel_ready,
 
     input  wire [3:0]   used_ports,
+    input  wire         row_room,
 
     output wire [3:0]   col_head_valid,
     output wire [255:0] col_head_data,
@@ -167,7 +168,7 @@
             wire [64:0] head;
             wire        push = col_valid[i] & col_ready[i];
             reg  [6:0]  owed_add;
-            reg  [7:0]  owed;
+            reg  [8:0]  owed;
 
             skid_buffer #(
                 .WIDTH (65)
@@ -199,19 +200,22 @@
             end
 
             // Track the beats still to come on the port
-            wire [7:0] owed_next = owed + {1'b0, owed_add};
+            // Four queued groups of 64 rows owe a port 256 beats. A taken beat is
+            // subtracted a cycle later, so that the late col_valid only selects.
+            reg        pushed;
+            wire [8:0] owed_next = owed + {2'b00, owed_add} - {8'd0, pushed};
             wire [2:0] level_push = {1'b0, col_held[i]} + 3'd1 - {2'd0, col_pop[i]};
             wire [2:0] level_idle = {1'b0, col_held[i]} - {2'd0, col_pop[i]};
-            wire       ready_push = (owed_next > 8'd1) & (level_push < 3'd2);
-            wire       ready_idle = (owed_next != 8'd0) & (level_idle < 3'd2);
+            wire       ready_push = (owed_next > 9'd1) & (level_push < 3'd2) & row_room;
+            wire       ready_idle = (owed_next != 9'd0) & (level_idle < 3'd2) & row_room;
 
             always @(posedge clk) begin
                 if (reset) begin
-                    owed <= 8'd0;
-                end else if (push) begin
-                    owed <= owed_next - 8'd1;
+                    owed <= 9'd0;
+                    pushed <= 1'b0;
                 end else begin
                     owed <= owed_next;
+                    pushed <= push;
                 end
             end
 
--- a/rtl/lane_align.v
+++ b/rtl/lane_align.v
@@ -21,6 +21,7 @@
     input  wire         filter_valid,
     input  wire         insert_bubble,
     input  wire         credit_return,
+    output wire         row_room,
 
     output reg          row_valid,
     output reg  [255:0] row_values,
@@ -107,6 +108,13 @@
         end
     end
 
+    // Admit column beats only with room for the rows they can complete
+    // The skid buffers hold at most two complete rows, and two rows can leave
+    // before a beat admitted now is taken, so four credits keep every complete
+    // row free to leave at once. A row is then decided with the state of the
+    // cycles after its last key beat, whatever res_ready does.
+    assign row_room = |credits[4:2];
+
     // Register the row
     wire row_clk;
 
--- a/rtl/mrtf_lane.v
+++ b/rtl/mrtf_lane.v
@@ -114,6 +114,7 @@
     wire         sel_head_first;
     wire [3:0]   sel_head_used;
     wire         sel_pop;
+    wire         row_room;
 
     lane_ingress u_ingress (
         .clk            (clk),
@@ -131,6 +132,7 @@
         .sel_first      (sel_first),
         .sel_ready      (sel_ready),
         .used_ports     (used_ports),
+        .row_room       (row_room),
         .col_head_valid (col_head_valid),
         .col_head_data  (col_head_data),
         .col_head_null  (col_head_null),
@@ -176,6 +178,7 @@
         .filter_valid     (filter_valid),
         .insert_bubble    (insert_bubble),
         .credit_return    (credit_return),
+        .row_room         (row_room),
         .row_valid        (row_valid),
         .row_values       (row_values),
         .row_nulls        (row_nulls),
--- a/rtl/top_pstat.v
+++ b/rtl/top_pstat.v
@@ -54,38 +54,71 @@
 
     localparam [3:0] KEY_RAW = 4'd15;
 
-    // Buffer the port
-    reg        ready;
+    // Follow the packets as their beats are accepted
+    // The parser holds a configuration header for one extra cycle and a flags
+    // beat for two, so the port closes for as long after taking one. Every
+    // beat then reaches the parser in the cycle after it is accepted. A
+    // configuration packet's every third body beat counts as a flags beat.
+    reg       ready;
+    reg       accept_in_packet;
+    reg       accept_config;
+    reg [1:0] accept_field;
+    reg [1:0] quiet;
+
+    wire accept = pstat_valid & ready;
+    wire accept_header = accept & ~accept_in_packet;
+    wire accept_config_header = accept_header & (pstat_data[63:60] == TYPE_CONFIG);
+    wire accept_flags = accept & accept_in_packet & accept_config & (accept_field == 2'd2);
+    wire in_packet_next = accept ? ~pstat_last : accept_in_packet;
+    wire [1:0] quiet_next = accept_flags ? 2'd2
+                          : accept_config_header ? 2'd1
+                          : (quiet == 2'd0) ? 2'd0 : quiet - 2'd1;
+
+    always @(posedge clk) begin
+        if (!core_rst_n) begin
+            accept_in_packet <= 1'b0;
+            accept_config <= 1'b0;
+            accept_field <= 2'd0;
+            quiet <= 2'd0;
+        end else begin
+            accept_in_packet <= in_packet_next;
+            quiet <= quiet_next;
+            if (accept_header) begin
+                accept_config <= pstat_data[63:60] == TYPE_CONFIG;
+                accept_field <= 2'd0;
+            end else if (accept) begin
+                accept_field <= (accept_field == 2'd2) ? 2'd0 : accept_field + 2'd1;
+            end
+        end
+    end
+
+    // Reserve a decision at each statistics header
+    // The port stops at any header while the skip queue has no free entry,
+    // since ready is set before the header's type is seen.
+    assign credit_take = accept_header & (pstat_data[63:60] == TYPE_STAT);
+
+    // Register the accepted beat
+    // The port is closed while the parser holds a beat, so the register is
+    // free in every cycle in which ready is high. It loads in each of them,
+    // which keeps the late pstat_valid out of its enables.
     reg        head_valid;
     reg        head_last;
     reg [63:0] head_data;
-    reg        spare_valid;
-    reg        spare_last;
-    reg [63:0] spare_data;
 
     wire consume;
-    wire accept = pstat_valid & ready;
-    wire head_free = ~head_valid | consume;
-    wire spare_valid_next = spare_valid ? ~head_free : accept & ~head_free;
 
     always @(posedge clk) begin
         if (ready) begin
-            spare_data <= pstat_data;
-            spare_last <= pstat_last;
-        end
-        if (head_free) begin
-            head_data <= spare_valid ? spare_data : pstat_data;
-            head_last <= spare_valid ? spare_last : pstat_last;
+            head_data <= pstat_data;
+            head_last <= pstat_last;
         end
     end
 
     always @(posedge clk) begin
         if (!core_rst_n) begin
             head_valid <= 1'b0;
-            spare_valid <= 1'b0;
         end else begin
-            head_valid <= head_free ? spare_valid | accept : 1'b1;
-            spare_valid <= spare_valid_next;
+            head_valid <= accept | head_valid & ~consume;
         end
     end
 
@@ -93,7 +126,7 @@
         if (!port_rst_n) begin
             ready <= 1'b0;
         end else begin
-            ready <= ~spare_valid_next;
+            ready <= (quiet_next == 2'd0) & (in_packet_next | credit_available);
         end
     end
 
@@ -128,11 +161,10 @@
     // Hold a beat that writes more than one register
     // A configuration header writes CONTROL and then KEYS, and a flags beat
     // writes SUM_MIN, SUM_MAX and SUM_FLAGS, one write a cycle.
-    wire header_stall = stat_header & ~credit_available;
     wire header_hold = config_header & (step == 2'd0);
     wire flags_hold = flags_beat & (step != 2'd2);
 
-    assign consume = head_valid & ~header_stall & ~header_hold & ~flags_hold;
+    assign consume = head_valid & ~header_hold & ~flags_hold;
 
     wire emit = config_header | enable_header | load_body | flags_beat;
 
@@ -199,7 +231,6 @@
     assign keys_null_aware = head_data[6];
     assign valid_clear = header_hold;
     assign valid_set = enable_header;
-    assign credit_take = stat_header & consume;
 
     // Register the parsed beat
     always @(posedge clk) begin
--- a/rtl/top_prune.v
+++ b/rtl/top_prune.v
@@ -190,9 +190,9 @@
 
     // Queue the decisions
     // The output register is the head of the queue and holds one of its
-    // four entries. A credit is taken at each statistics header and given
-    // back in the cycle after a decision leaves. The queue therefore never
-    // overflows, and skip_ready stays out of the credit count.
+    // four entries. A credit is taken as each statistics header is accepted
+    // and given back in the cycle after a decision leaves. The queue
+    // therefore never overflows, and skip_ready stays out of the credit count.
     reg       out_valid;
     reg       out_page;
     reg [2:0] queue_page;
@@ -205,6 +205,7 @@
     wire queue_empty = queue_count == 2'd0;
     wire direct = decide & queue_empty;
     wire from_queue = out_free & ~queue_empty;
+    wire [2:0] credits_next = credits - {2'd0, credit_take} + {2'd0, credit_return};
     wire queue_push = decide & ~(direct & out_free);
 
     always @(posedge clk) begin
@@ -239,12 +240,14 @@
             credit_return <= 1'b0;
         end else begin
             queue_count <= queue_left + {1'b0, queue_push};
-            credits <= credits - {2'd0, credit_take} + {2'd0, credit_return};
+            credits <= credits_next;
             credit_return <= pop;
         end
     end
 
-    assign credit_available = credits != 3'd0;
+    // A credit is available to a header accepted in the next cycle when one
+    // is left after this cycle's take and return.
+    assign credit_available = credits_next != 3'd0;
     assign skip_valid = out_valid;
     assign skip_page = out_page;
 
