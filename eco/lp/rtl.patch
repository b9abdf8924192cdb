diff -ruN a/rtl/bloom_sram.v b/rtl/bloom_sram.v
--- a/rtl/bloom_sram.v
+++ b/rtl/bloom_sram.v
@@ -1,7 +1,11 @@
 // Bloom filter SRAM wrapper
+// The SRAM is clocked through a gate of its own, enabled by the register that drives its chip
+// enable, so that it sees a clock edge only in a cycle that reads or writes it. scan_en opens the
+// gate in test, as for every clock gate.
 
 module bloom_sram (
     input  wire        clk,
+    input  wire        test_enable,
     input  wire        ce,
     input  wire        we,
     input  wire [7:0]  addr,
@@ -9,12 +13,21 @@
     output wire [63:0] rdata
 );
 
+    wire ram_clk;
+
+    sram_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (ce),
+        .test_enable (test_enable),
+        .gated_clk   (ram_clk)
+    );
+
     fakeram_256x64 u_ram (
         .rd_out  (rdata),
         .addr_in (addr),
         .we_in   (we),
         .wd_in   (wdata),
-        .clk     (clk),
+        .clk     (ram_clk),
         .ce_in   (ce)
     );
 
diff -ruN a/rtl/lane_align.v b/rtl/lane_align.v
--- a/rtl/lane_align.v
+++ b/rtl/lane_align.v
@@ -84,10 +84,18 @@
         end
     end
 
-    always @(posedge clk) begin
-        if (advance & ~group_done) begin
-            remaining <= at_selected ? later : pending;
-        end
+    // The rows still to come in the group are clocked only when they change.
+    wire remaining_clk;
+
+    clock_gate u_remaining_gate (
+        .clk         (clk),
+        .enable      (advance & ~group_done),
+        .test_enable (scan_en),
+        .gated_clk   (remaining_clk)
+    );
+
+    always @(posedge remaining_clk) begin
+        remaining <= at_selected ? later : pending;
     end
 
     // Count result credits
diff -ruN a/rtl/lane_bloom.v b/rtl/lane_bloom.v
--- a/rtl/lane_bloom.v
+++ b/rtl/lane_bloom.v
@@ -48,19 +48,45 @@
     wire       write0 = write_now & ~candidate_index[8];
     wire       write1 = write_now & candidate_index[8];
 
-    reg [1:0] sram_enable;
+    // Find the slices that hold the row's positions
+    // Position i of the row lies at start + i*(2*step + 1) in the 256-bit block, as in the mask
+    // below, and its top two bits name the slice (SRAM 4*group + slice) whose word holds it. Only
+    // those slices are read: a slice with no position has an all-zero mask, so its compare passes
+    // whatever the SRAM gives.
+    wire [7:0] probe_stride = {probe_step, 1'b1};
+    wire [3:0] slice_part [0:8];
+
+    assign slice_part[0] = 4'd0;
+
+    genvar p;
+    generate
+        for (p = 0; p < 8; p = p + 1) begin : gen_slice
+            localparam [7:0] FACTOR = p;
+            localparam [3:0] INDEX = p;
+            wire [7:0] position = probe_start + FACTOR * probe_stride;
+            wire       used = INDEX < probe_bits_per_key;
+
+            assign slice_part[p+1] = slice_part[p] | ({3'd0, used} << position[7:6]);
+        end
+    endgenerate
+
+    wire [3:0] slice_read = slice_part[8];
+
+    // One chip enable for each SRAM, which also enables its clock gate: a read enables the
+    // slices that hold a position, a write its group's four slices.
+    reg [7:0] sram_enable;
     reg [1:0] sram_write;
     reg [7:0] sram_address0;
     reg [7:0] sram_address1;
 
     always @(posedge clk) begin
         if (reset) begin
-            sram_enable <= 2'b00;
+            sram_enable <= 8'h00;
             sram_write <= 2'b00;
             write_issued <= 1'b0;
         end else begin
-            sram_enable[0] <= (probe_valid & ~probe_block[8]) | write0;
-            sram_enable[1] <= (probe_valid & probe_block[8]) | write1;
+            sram_enable[3:0] <= ({4{probe_valid & ~probe_block[8]}} & slice_read) | {4{write0}};
+            sram_enable[7:4] <= ({4{probe_valid & probe_block[8]}} & slice_read) | {4{write1}};
             sram_write <= {write1, write0};
             write_issued <= write_now;
         end
@@ -239,14 +265,14 @@
     wire [63:0] read6;
     wire [63:0] read7;
 
-    bloom_sram u_sram0 (.clk(clk), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[63:0]), .rdata(read0));
-    bloom_sram u_sram1 (.clk(clk), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[127:64]), .rdata(read1));
-    bloom_sram u_sram2 (.clk(clk), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[191:128]), .rdata(read2));
-    bloom_sram u_sram3 (.clk(clk), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[255:192]), .rdata(read3));
-    bloom_sram u_sram4 (.clk(clk), .ce(sram_enable[1]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[63:0]), .rdata(read4));
-    bloom_sram u_sram5 (.clk(clk), .ce(sram_enable[1]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[127:64]), .rdata(read5));
-    bloom_sram u_sram6 (.clk(clk), .ce(sram_enable[1]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[191:128]), .rdata(read6));
-    bloom_sram u_sram7 (.clk(clk), .ce(sram_enable[1]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[255:192]), .rdata(read7));
+    bloom_sram u_sram0 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[63:0]), .rdata(read0));
+    bloom_sram u_sram1 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[1]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[127:64]), .rdata(read1));
+    bloom_sram u_sram2 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[2]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[191:128]), .rdata(read2));
+    bloom_sram u_sram3 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[3]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[255:192]), .rdata(read3));
+    bloom_sram u_sram4 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[4]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[63:0]), .rdata(read4));
+    bloom_sram u_sram5 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[5]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[127:64]), .rdata(read5));
+    bloom_sram u_sram6 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[6]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[191:128]), .rdata(read6));
+    bloom_sram u_sram7 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[7]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[255:192]), .rdata(read7));
 
     // Compare each slice beside its SRAM and select the enabled group
     wire [7:0] slice_hit;
diff -ruN a/rtl/lane_result.v b/rtl/lane_result.v
--- a/rtl/lane_result.v
+++ b/rtl/lane_result.v
@@ -4,6 +4,7 @@
     input  wire        clk,
     input  wire        reset,
     input  wire        port_reset,
+    input  wire        scan_en,
 
     input  wire        in_valid,
     input  wire        in_filter_valid,
@@ -22,7 +23,7 @@
     // Keep 15 entries behind the port register, which is the head
     localparam DEPTH = 15;
 
-    reg [16:0] storage [0:DEPTH-1];
+    wire [16:0] storage [0:DEPTH-1];
     reg [3:0]  read_slot;
     reg [3:0]  write_slot;
     reg [3:0]  stored;
@@ -44,12 +45,29 @@
 
     // Write the free slot for every result
     // The slot is kept only when the result does not go straight to the port,
-    // so res_ready stays out of the storage enables.
-    always @(posedge clk) begin
-        if (in_valid) begin
-            storage[write_slot] <= incoming;
+    // so res_ready stays out of the storage enables. Each slot has a clock gate
+    // of its own, so that a slot is clocked only in the cycle that writes it.
+    genvar s;
+    generate
+        for (s = 0; s < DEPTH; s = s + 1) begin : gen_slot
+            localparam [3:0] SLOT = s;
+            wire slot_clk;
+            reg  [16:0] entry;
+
+            clock_gate u_slot_gate (
+                .clk         (clk),
+                .enable      (in_valid & (write_slot == SLOT)),
+                .test_enable (scan_en),
+                .gated_clk   (slot_clk)
+            );
+
+            always @(posedge slot_clk) begin
+                entry <= incoming;
+            end
+
+            assign storage[s] = entry;
         end
-    end
+    endgenerate
 
     always @(posedge clk) begin
         if (reset) begin
diff -ruN a/rtl/mrtf_lane.v b/rtl/mrtf_lane.v
--- a/rtl/mrtf_lane.v
+++ b/rtl/mrtf_lane.v
@@ -296,6 +296,7 @@
     lane_result u_result (
         .clk             (clk),
         .reset           (reset),
+        .scan_en         (scan_en),
         .port_reset      (ready_reset),
         .in_valid        (check_valid),
         .in_filter_valid (check_filter_valid),
diff -ruN a/rtl/sram_clock_gate.v b/rtl/sram_clock_gate.v
--- a/rtl/sram_clock_gate.v
+++ b/rtl/sram_clock_gate.v
@@ -0,0 +1,19 @@
+// SRAM clock gate wrapper
+// The SRAM clock pin (25 fF) is too large a load for clock_gate's 1x gate, so each SRAM has a
+// low-Vt gate of drive 5 of its own. Every other gate keeps clock_gate.
+
+module sram_clock_gate (
+    input  wire clk,
+    input  wire enable,
+    input  wire test_enable,
+    output wire gated_clk
+);
+
+    ICGx5_ASAP7_75t_L u_icg (
+        .CLK  (clk),
+        .ENA  (enable),
+        .SE   (test_enable),
+        .GCLK (gated_clk)
+    );
+
+endmodule
