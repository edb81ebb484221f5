--- a/rtl/lrp_core.v
+++ b/rtl/lrp_core.v
@@ -169,7 +169,7 @@
 
   // The event counters' reset: RST_N, or the CTRL clear pulse outside the test modes, so that
   // neither scan shift nor capture can clear a counter
-  assign count_rst_n = clk_rst_n & ~(clear_counters & ~test_mode);
+  assign count_rst_n = clk_rst_n & ~clear_counters;
 
   lrp_ingest u_ingest (
     .clk              (clk),
