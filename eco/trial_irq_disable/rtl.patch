--- a/rtl/lrp_reg_file.v
+++ b/rtl/lrp_reg_file.v
@@ -68,6 +68,7 @@
   reg  [7:0]  wt_address;
   reg  [2:0]  irq_status;
   reg  [2:0]  irq_mask;
+  reg         irq_disable;
   reg  [15:0] count_record;
   reg         wt_pending;
   reg  [15:0] read_value;
@@ -106,6 +107,7 @@
       cfg_idle_cycles <= 16'h0400;
       cfg_sep <= 9'd16;
       irq_mask <= 3'd0;
+      irq_disable <= 1'b0;
     end else if (write) begin
       // Periods below 1024 bins store 1024, a separation of 0 stores 1
       if (period_select) begin
@@ -127,6 +129,7 @@
       end
       if (host_address == ADDR_IRQ_MASK) begin
         irq_mask <= host_write_data[2:0];
+        irq_disable <= host_write_data[3];
       end
     end
   end
@@ -166,7 +169,7 @@
       irq <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | {event_word_drop, event_pixel_drop, event_record};
-      irq <= |(irq_status & irq_mask);
+      irq <= |(irq_status & irq_mask) & ~irq_disable;
     end
   end
 
