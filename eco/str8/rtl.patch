--- a/rtl/key_normalize.v
+++ b/rtl/key_normalize.v
@@ -24,6 +24,10 @@
     wire [63:0] double_canonical = double_nan ? 64'h7ff8000000000000 : (double_zero ? 64'h0 : value);
     wire [63:0] double_ordered = double_canonical[63] ? ~double_canonical : {1'b1, double_canonical[62:0]};
 
+    // Reverse the bytes of a string prefix
+    wire [63:0] string8 = {value[7:0], value[15:8], value[23:16], value[31:24],
+                           value[39:32], value[47:40], value[55:48], value[63:56]};
+
     // Select by type code
     always @(*) begin
         case (key_type)
@@ -41,6 +45,7 @@
             4'd11: normalized = signed64;
             4'd12: normalized = {32'd0, single_ordered};
             4'd13: normalized = double_ordered;
+            4'd14: normalized = string8;
             default: normalized = value;
         endcase
     end
--- a/rtl/top_pstat.v
+++ b/rtl/top_pstat.v
@@ -52,7 +52,7 @@
     localparam [1:0] KIND_LOAD   = 2'd2;
     localparam [1:0] KIND_IGNORE = 2'd3;
 
-    localparam [3:0] KEY_RAW = 4'd14;
+    localparam [3:0] KEY_RAW = 4'd15;
 
     // Buffer the port
     reg        ready;
