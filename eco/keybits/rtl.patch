--- a/rtl/lane_config.v
+++ b/rtl/lane_config.v
@@ -98,10 +98,10 @@
     assign key_type = keys[22:7];
     assign key_map = keys[30:23];
 
-    // Limit bits per key to 4 to 8
+    // Take bits per key from 1 to 8, with 0 as 4
     wire [3:0] bits_field = keys[5:2];
 
-    assign bits_per_key = (bits_field < 4'd4) ? 4'd4 : ((bits_field > 4'd8) ? 4'd8 : bits_field);
+    assign bits_per_key = (bits_field == 4'd0) ? 4'd4 : ((bits_field > 4'd8) ? 4'd8 : bits_field);
 
     // Mark the ports that used positions name
     wire [3:0] position_used = {key_count == 2'd3, key_count >= 2'd2, key_count >= 2'd1, 1'b1};
