deliberate test bug: the immediate decrease also at exactly twice the target

--- a/rtl/slice/cce_window.sv
+++ b/rtl/slice/cce_window.sv
@@ -153,7 +153,7 @@
   logic guarded;
 
   assign no_excess = delay <= target_i2;
-  assign immediate = ECO_DECREASE && {1'b0, delay} > {target_i2, 1'b0};
+  assign immediate = ECO_DECREASE && {1'b0, delay} >= {target_i2, 1'b0};
   assign since = rx_i2 - tdec_i2;
   assign guarded = since < srtt_i2;
 
