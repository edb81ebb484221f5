--- a/rtl/lrp_reg_file.v
+++ b/rtl/lrp_reg_file.v
@@ -1,7 +1,7 @@
 // Host register file in the CLK domain.
 module lrp_reg_file #(
   parameter [7:0] BASE_REVISION = 8'h04,
-  parameter [3:0] METAL_REVISION = 4'h0,
+  parameter [3:0] METAL_REVISION = 4'h1,
   parameter COUNTER_CLEAR = 0
 ) (
   input  wire         clk,
