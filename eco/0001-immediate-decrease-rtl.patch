Immediate decrease of the ECO revision switched on in every slice

--- a/rtl/slice/cce_slice.sv
+++ b/rtl/slice/cce_slice.sv
@@ -6,7 +6,7 @@
 module cce_slice
   import cce_pkg::*;
 #(
-  parameter bit ECO_DECREASE = 1'b0
+  parameter bit ECO_DECREASE = 1'b1
 ) (
   input  logic core_clk,
   input  logic core_rst_n,
