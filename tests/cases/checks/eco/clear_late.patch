--- a/rtl/lrp_reg_file.v
+++ b/rtl/lrp_reg_file.v
@@ -73,6 +73,7 @@
   reg  [2:0]  irq_mask;
   reg  [15:0] count_record;
   reg         wt_pending;
+  reg         clear_request;
   reg  [15:0] read_value;
   wire        write;
   wire        read;
@@ -236,9 +237,11 @@
   // CNT_PIXDROP and CNT_RECORD through their reset (count_rst_n, made in lrp_core).
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      clear_request <= 1'b0;
       clear_counters <= 1'b0;
     end else begin
-      clear_counters <= write & (host_address == ADDR_CTRL) & host_write_data[1];
+      clear_request <= write & (host_address == ADDR_CTRL) & host_write_data[1];
+      clear_counters <= clear_request;
     end
   end
 
