diff --git a/rtl/lrp_chip.v b/rtl/lrp_chip.v
index f6bb4fe..5916c7f 100644
--- a/rtl/lrp_chip.v
+++ b/rtl/lrp_chip.v
@@ -8,7 +8,7 @@ module lrp_chip #(
 `else
   parameter WORDS = 512,
   parameter COUNTER_CLEAR = 0,
-  parameter CLOCKED_WEIGHT_RESET = 0,
+  parameter CLOCKED_WEIGHT_RESET = 1,
   parameter [7:0] BASE_REVISION = 8'h04
 `endif
 ) (
diff --git a/rtl/lrp_core.v b/rtl/lrp_core.v
index ceb833d..597b10e 100644
--- a/rtl/lrp_core.v
+++ b/rtl/lrp_core.v
@@ -190,6 +190,11 @@ module lrp_core #(
   wire [15:0]  count_range;
   wire [15:0]  count_cap;
   wire [15:0]  count_pixel_drop;
+  wire         count_rst_n;
+
+  // The event counters' reset: RST_N, or the CTRL clear pulse outside the test modes, so that
+  // neither scan shift nor capture can clear a counter
+  assign count_rst_n = clk_rst_n & ~(clear_counters & ~test_mode);
 
   lrp_ingest #(
     .WORDS (WORDS)
@@ -198,7 +203,7 @@ module lrp_core #(
     .rst_n            (clk_rst_n),
     .scan_en          (scan_en),
     .soft_reset       (soft_reset),
-    .clear_counters   (clear_counters),
+    .count_rst_n      (count_rst_n),
     .fifo_valid       (fifo_valid),
     .fifo_word        (fifo_word),
     .fifo_read        (fifo_read),
@@ -324,6 +329,7 @@ module lrp_core #(
     .cfg_thresholds       (cfg_thresholds),
     .soft_reset           (soft_reset),
     .clear_counters       (clear_counters),
+    .count_rst_n          (count_rst_n),
     .status_busy          (status_busy),
     .status_result_full   (result_full),
     .status_pixel_open    (ingest_pixel_active),
diff --git a/rtl/lrp_ingest.v b/rtl/lrp_ingest.v
index fe5cc6a..c0ad7c8 100644
--- a/rtl/lrp_ingest.v
+++ b/rtl/lrp_ingest.v
@@ -6,7 +6,7 @@ module lrp_ingest #(
   input  wire        rst_n,
   input  wire        scan_en,
   input  wire        soft_reset,
-  input  wire        clear_counters,
+  input  wire        count_rst_n,
   // FIFO
   input  wire        fifo_valid,
   input  wire [15:0] fifo_word,
@@ -337,8 +337,8 @@ module lrp_ingest #(
     end
   end
 
-  // Each counter stops at 0xFFFF. A counter clear opens every gate and loads 0.
-  wire count_range_load = range_drop & (count_range != 16'hFFFF) | clear_counters;
+  // Each counter stops at 0xFFFF
+  wire count_range_load = range_drop & (count_range != 16'hFFFF);
   wire count_range_clk;
 
   lrp_clock_gate u_count_range_gate (
@@ -348,17 +348,15 @@ module lrp_ingest #(
     .gated_clk   (count_range_clk)
   );
 
-  always @(posedge count_range_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      count_range <= 16'd0;
-    end else if (clear_counters) begin
+  always @(posedge count_range_clk or negedge count_rst_n) begin
+    if (!count_rst_n) begin
       count_range <= 16'd0;
     end else begin
       count_range <= count_range + 16'd1;
     end
   end
 
-  wire count_cap_load = cap_drop & (count_cap != 16'hFFFF) | clear_counters;
+  wire count_cap_load = cap_drop & (count_cap != 16'hFFFF);
   wire count_cap_clk;
 
   lrp_clock_gate u_count_cap_gate (
@@ -368,17 +366,15 @@ module lrp_ingest #(
     .gated_clk   (count_cap_clk)
   );
 
-  always @(posedge count_cap_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      count_cap <= 16'd0;
-    end else if (clear_counters) begin
+  always @(posedge count_cap_clk or negedge count_rst_n) begin
+    if (!count_rst_n) begin
       count_cap <= 16'd0;
     end else begin
       count_cap <= count_cap + 16'd1;
     end
   end
 
-  wire count_pixel_drop_load = drop_pixel & (count_pixel_drop != 16'hFFFF) | clear_counters;
+  wire count_pixel_drop_load = drop_pixel & (count_pixel_drop != 16'hFFFF);
   wire count_pixel_drop_clk;
 
   lrp_clock_gate u_count_pixel_drop_gate (
@@ -388,10 +384,8 @@ module lrp_ingest #(
     .gated_clk   (count_pixel_drop_clk)
   );
 
-  always @(posedge count_pixel_drop_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      count_pixel_drop <= 16'd0;
-    end else if (clear_counters) begin
+  always @(posedge count_pixel_drop_clk or negedge count_rst_n) begin
+    if (!count_rst_n) begin
       count_pixel_drop <= 16'd0;
     end else begin
       count_pixel_drop <= count_pixel_drop + 16'd1;
diff --git a/rtl/lrp_reg_file.v b/rtl/lrp_reg_file.v
index 9d36511..4d9f12c 100644
--- a/rtl/lrp_reg_file.v
+++ b/rtl/lrp_reg_file.v
@@ -1,7 +1,7 @@
 // Host register file in the CLK domain.
 module lrp_reg_file #(
   parameter [7:0] BASE_REVISION = 8'h04,
-  parameter [3:0] METAL_REVISION = 4'h0,
+  parameter [3:0] METAL_REVISION = 4'h3,
   parameter COUNTER_CLEAR = 0
 ) (
   input  wire         clk,
@@ -35,7 +35,8 @@ module lrp_reg_file #(
   output wire [7:0]   cfg_k3,
   output reg  [239:0] cfg_thresholds,
   output reg          soft_reset,
-  output wire         clear_counters,
+  output reg          clear_counters,
+  input  wire         count_rst_n,
   // STATUS AND EVENTS
   input  wire         status_busy,
   input  wire         status_result_full,
@@ -233,24 +234,15 @@ module lrp_reg_file #(
     end
   end
 
-  // Counter clear, a single-cycle pulse in the cycle of the soft reset from the same write
-  generate
-    if (COUNTER_CLEAR != 0) begin : counter_clear
-      reg clear_pulse;
-
-      always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-          clear_pulse <= 1'b0;
-        end else begin
-          clear_pulse <= write & (host_address == ADDR_CTRL) & host_write_data[1];
-        end
-      end
-
-      assign clear_counters = clear_pulse;
-    end else begin : no_counter_clear
-      assign clear_counters = 1'b0;
+  // Counter clear, a single-cycle pulse. A write of 1 to CTRL bit 1 clears CNT_RANGE, CNT_CAP,
+  // CNT_PIXDROP and CNT_RECORD through their reset (count_rst_n, made in lrp_core).
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_counters <= 1'b0;
+    end else begin
+      clear_counters <= write & (host_address == ADDR_CTRL) & host_write_data[1];
     end
-  endgenerate
+  end
 
   // INTERRUPTS
   // An event in the same cycle as a write-1-to-clear of its bit leaves the bit set.
@@ -267,7 +259,7 @@ module lrp_reg_file #(
     end
   end
 
-  wire count_record_load = event_record | clear_counters;
+  wire count_record_load = event_record;
   wire count_record_clk;
 
   lrp_clock_gate u_count_record_gate (
@@ -277,10 +269,8 @@ module lrp_reg_file #(
     .gated_clk   (count_record_clk)
   );
 
-  always @(posedge count_record_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      count_record <= 16'd0;
-    end else if (clear_counters) begin
+  always @(posedge count_record_clk or negedge count_rst_n) begin
+    if (!count_rst_n) begin
       count_record <= 16'd0;
     end else begin
       count_record <= count_record + 16'd1;
