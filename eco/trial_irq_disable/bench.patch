diff --git a/tb/lrp_chip_tb.sv b/tb/lrp_chip_tb.sv
index bc69e31..295318e 100644
--- a/tb/lrp_chip_tb.sv
+++ b/tb/lrp_chip_tb.sv
@@ -67,6 +67,7 @@ module lrp_chip_tb;
     int          k [4];
     int          thr [15];
     int          mask;
+    bit          irq_disable;
     int          wt_address;
     logic [15:0] weight [256];
     logic [15:0] revision;
@@ -99,6 +100,7 @@ module lrp_chip_tb;
       idle       = 16'h0400;
       sep        = 16'h0010;
       mask       = 0;
+      irq_disable = 1'b0;
       wt_address = 0;
       restart();
     endfunction
@@ -119,7 +121,10 @@ module lrp_chip_tb;
     function void write(logic [6:0] address, logic [15:0] data);
       logic [15:0] value;
       case (address) inside
-        7'h04: mask = data & 16'h0007;
+        7'h04: begin
+          mask = data & 16'h0007;
+          irq_disable = data[3];
+        end
         [7'h08:7'h0B]: begin
           value = data & 16'h1FFF;
           period[address - 7'h08] = value < 1024 ? 1024 : value;
@@ -695,9 +700,9 @@ module lrp_chip_tb;
     endtask
 
     task irq_check(input logic [15:0] status);
-      if ((status & model.mask) != 0 && IRQ !== 1'b1)
+      if ((status & model.mask) != 0 && !model.irq_disable && IRQ !== 1'b1)
         fail($sformatf("IRQ low with IRQ_STATUS %h and IRQ_MASK %h", status, model.mask));
-      if ((status & model.mask) == 0 && quiet && IRQ !== 1'b0)
+      if (((status & model.mask) == 0 || model.irq_disable) && quiet && IRQ !== 1'b0)
         fail($sformatf("IRQ high with IRQ_STATUS %h and IRQ_MASK %h", status, model.mask));
     endtask
 
@@ -1236,6 +1241,19 @@ module lrp_chip_tb;
         fail("IRQ high with IRQ_MASK 0");
       spi_write(ADDR_IRQ_MASK, 16'(IRQ_RECORD));
       expect_irq_status(IRQ_RECORD, "RECORD unmasked");
+
+      // IRQ_DISABLE (IRQ_MASK bit 3) holds IRQ low while RECORD stays set and unmasked
+      spi_write(ADDR_IRQ_MASK, 16'(IRQ_RECORD) | 16'h0008);
+      repeat (16) @(posedge CLK);
+      if (IRQ !== 1'b0)
+        fail("IRQ high with IRQ_DISABLE set");
+      expect_irq_status(IRQ_RECORD, "RECORD unmasked, IRQ disabled");
+      expect_read(ADDR_IRQ_MASK, 16'(IRQ_RECORD), "IRQ_DISABLE reads 0");
+      spi_write(ADDR_IRQ_MASK, 16'(IRQ_RECORD));
+      repeat (16) @(posedge CLK);
+      if (IRQ !== 1'b1)
+        fail("IRQ low after IRQ_DISABLE cleared");
+      $display("IRQ_DISABLE: IRQ held low while set and high again once cleared");
       spi_write(ADDR_IRQ_STATUS, 16'(IRQ_PIXEL_DROP | IRQ_WORD_DROP));
       expect_irq_status(IRQ_RECORD, "clear of other bits");
       spi_write(ADDR_IRQ_STATUS, 16'h0000);
