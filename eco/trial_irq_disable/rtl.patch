--- a/rtl/lrp_reg_file.v
+++ b/rtl/lrp_reg_file.v
@@ -69,6 +69,7 @@
   reg  [7:0]  wt_address;
   reg  [2:0]  irq_status;
   reg  [2:0]  irq_mask;
+  reg         irq_disable;
   reg  [15:0] count_record;
   reg         wt_pending;
   reg  [15:0] read_value;
@@ -201,8 +202,10 @@
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_mask <= 3'd0;
+      irq_disable <= 1'b0;
     end else if (write & (host_address == ADDR_IRQ_MASK)) begin
       irq_mask <= host_write_data[2:0];
+      irq_disable <= host_write_data[3];
     end
   end
 
@@ -241,7 +244,7 @@
       irq <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | {event_word_drop, event_pixel_drop, event_record};
-      irq <= |(irq_status & irq_mask);
+      irq <= |(irq_status & irq_mask) & ~irq_disable;
     end
   end
 
