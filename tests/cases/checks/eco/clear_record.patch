--- a/rtl/lrp_reg_file.v
+++ b/rtl/lrp_reg_file.v
@@ -267,8 +267,8 @@
     .gated_clk   (count_record_clk)
   );
 
-  always @(posedge count_record_clk or negedge count_rst_n) begin
-    if (!count_rst_n) begin
+  always @(posedge count_record_clk or negedge rst_n) begin
+    if (!rst_n) begin
       count_record <= 16'd0;
     end else begin
       count_record <= count_record + 16'd1;
