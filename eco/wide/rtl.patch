diff -ruN a/rtl/bloom_sram.v b/rtl/bloom_sram.v
--- a/rtl/bloom_sram.v
+++ b/rtl/bloom_sram.v
@@ -4,13 +4,13 @@
 // gate in test, as for every clock gate.
 
 module bloom_sram (
-    input  wire        clk,
-    input  wire        test_enable,
-    input  wire        ce,
-    input  wire        we,
-    input  wire [7:0]  addr,
-    input  wire [63:0] wdata,
-    output wire [63:0] rdata
+    input  wire         clk,
+    input  wire         test_enable,
+    input  wire         ce,
+    input  wire         we,
+    input  wire [7:0]   addr,
+    input  wire [255:0] wdata,
+    output wire [255:0] rdata
 );
 
     wire ram_clk;
@@ -22,7 +22,7 @@
         .gated_clk   (ram_clk)
     );
 
-    fakeram_256x64 u_ram (
+    fakeram7_256x256 u_ram (
         .rd_out  (rdata),
         .addr_in (addr),
         .we_in   (we),
diff -ruN a/rtl/lane_bloom.v b/rtl/lane_bloom.v
--- a/rtl/lane_bloom.v
+++ b/rtl/lane_bloom.v
@@ -48,45 +48,20 @@
     wire       write0 = write_now & ~candidate_index[8];
     wire       write1 = write_now & candidate_index[8];
 
-    // Find the slices that hold the row's positions
-    // Position i of the row lies at start + i*(2*step + 1) in the 256-bit block, as in the mask
-    // below, and its top two bits name the slice (SRAM 4*group + slice) whose word holds it. Only
-    // those slices are read: a slice with no position has an all-zero mask, so its compare passes
-    // whatever the SRAM gives.
-    wire [7:0] probe_stride = {probe_step, 1'b1};
-    wire [3:0] slice_part [0:8];
-
-    assign slice_part[0] = 4'd0;
-
-    genvar p;
-    generate
-        for (p = 0; p < 8; p = p + 1) begin : gen_slice
-            localparam [7:0] FACTOR = p;
-            localparam [3:0] INDEX = p;
-            wire [7:0] position = probe_start + FACTOR * probe_stride;
-            wire       used = INDEX < probe_bits_per_key;
-
-            assign slice_part[p+1] = slice_part[p] | ({3'd0, used} << position[7:6]);
-        end
-    endgenerate
-
-    wire [3:0] slice_read = slice_part[8];
-
-    // One chip enable for each SRAM, which also enables its clock gate: a read enables the
-    // slices that hold a position, a write its group's four slices.
-    reg [7:0] sram_enable;
+    // Register one chip enable a group, which also opens its clock gate
+    reg [1:0] sram_enable;
     reg [1:0] sram_write;
     reg [7:0] sram_address0;
     reg [7:0] sram_address1;
 
     always @(posedge clk) begin
         if (reset) begin
-            sram_enable <= 8'h00;
+            sram_enable <= 2'b00;
             sram_write <= 2'b00;
             write_issued <= 1'b0;
         end else begin
-            sram_enable[3:0] <= ({4{probe_valid & ~probe_block[8]}} & slice_read) | {4{write0}};
-            sram_enable[7:4] <= ({4{probe_valid & probe_block[8]}} & slice_read) | {4{write1}};
+            sram_enable[0] <= (probe_valid & ~probe_block[8]) | write0;
+            sram_enable[1] <= (probe_valid & probe_block[8]) | write1;
             sram_write <= {write1, write0};
             write_issued <= write_now;
         end
@@ -255,37 +230,19 @@
         end
     end
 
-    // Place SRAM 4*group + slice
-    wire [63:0] read0;
-    wire [63:0] read1;
-    wire [63:0] read2;
-    wire [63:0] read3;
-    wire [63:0] read4;
-    wire [63:0] read5;
-    wire [63:0] read6;
-    wire [63:0] read7;
-
-    bloom_sram u_sram0 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[63:0]), .rdata(read0));
-    bloom_sram u_sram1 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[1]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[127:64]), .rdata(read1));
-    bloom_sram u_sram2 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[2]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[191:128]), .rdata(read2));
-    bloom_sram u_sram3 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[3]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0[255:192]), .rdata(read3));
-    bloom_sram u_sram4 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[4]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[63:0]), .rdata(read4));
-    bloom_sram u_sram5 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[5]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[127:64]), .rdata(read5));
-    bloom_sram u_sram6 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[6]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[191:128]), .rdata(read6));
-    bloom_sram u_sram7 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[7]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0[255:192]), .rdata(read7));
-
-    // Compare each slice beside its SRAM and select the enabled group
-    wire [7:0] slice_hit;
-
-    assign slice_hit[0] = &(read0 | ~mask7[63:0]);
-    assign slice_hit[1] = &(read1 | ~mask7[127:64]);
-    assign slice_hit[2] = &(read2 | ~mask7[191:128]);
-    assign slice_hit[3] = &(read3 | ~mask7[255:192]);
-    assign slice_hit[4] = &(read4 | ~mask7[63:0]);
-    assign slice_hit[5] = &(read5 | ~mask7[127:64]);
-    assign slice_hit[6] = &(read6 | ~mask7[191:128]);
-    assign slice_hit[7] = &(read7 | ~mask7[255:192]);
+    // Place one SRAM a group
+    wire [255:0] read0;
+    wire [255:0] read1;
+
+    bloom_sram u_sram0 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[0]), .we(sram_write[0]), .addr(sram_address0), .wdata(entry_data0), .rdata(read0));
+    bloom_sram u_sram1 (.clk(clk), .test_enable(scan_en), .ce(sram_enable[1]), .we(sram_write[1]), .addr(sram_address1), .wdata(entry_data0), .rdata(read1));
+
+    // Compare each group beside its SRAM and select the row's group
+    wire [1:0] group_hit;
+
+    assign group_hit[0] = &(read0 | ~mask7);
+    assign group_hit[1] = &(read1 | ~mask7);
 
-    assign check_hit = group7 ? &slice_hit[7:4] : &slice_hit[3:0];
+    assign check_hit = group7 ? group_hit[1] : group_hit[0];
 
 endmodule
diff -ruN a/rtl/sram_clock_gate.v b/rtl/sram_clock_gate.v
--- a/rtl/sram_clock_gate.v
+++ b/rtl/sram_clock_gate.v
@@ -1,6 +1,4 @@
 // SRAM clock gate wrapper
-// The SRAM clock pin (25 fF) is too large a load for clock_gate's 1x gate, so each SRAM has a
-// low-Vt gate of drive 5 of its own. Every other gate keeps clock_gate.
 
 module sram_clock_gate (
     input  wire clk,
@@ -9,6 +7,7 @@
     output wire gated_clk
 );
 
+    // Use x5 for the macro's 25 fF clock pin, on which an x1 gate gives about 190 ps of slew.
     ICGx5_ASAP7_75t_L u_icg (
         .CLK  (clk),
         .ENA  (enable),
