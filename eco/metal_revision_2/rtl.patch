--- a/rtl/lrp_core.v
+++ b/rtl/lrp_core.v
@@ -164,10 +164,17 @@
   wire [15:0]  count_range;
   wire [15:0]  count_cap;
   wire [15:0]  count_pixel_drop;
+  wire         clear_counters;
+  wire         count_rst_n;
+
+  // The event counters' reset: RST_N, or the CTRL clear pulse outside the test modes, so that
+  // neither scan shift nor capture can clear a counter
+  assign count_rst_n = clk_rst_n & ~(clear_counters & ~test_mode);
 
   lrp_ingest u_ingest (
     .clk              (clk),
     .rst_n            (clk_rst_n),
+    .count_rst_n      (count_rst_n),
     .scan_en          (scan_en),
     .soft_reset       (soft_reset),
     .fifo_valid       (fifo_valid),
@@ -288,6 +295,8 @@
     .cfg_k3               (cfg_k3),
     .cfg_thresholds       (cfg_thresholds),
     .soft_reset           (soft_reset),
+    .clear_counters       (clear_counters),
+    .count_rst_n          (count_rst_n),
     .status_busy          (status_busy),
     .status_result_full   (result_full),
     .status_pixel_open    (ingest_pixel_active),
--- a/rtl/lrp_ingest.v
+++ b/rtl/lrp_ingest.v
@@ -2,6 +2,7 @@
 module lrp_ingest (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        count_rst_n,
   input  wire        scan_en,
   input  wire        soft_reset,
   // FIFO
@@ -343,8 +344,8 @@
     .gated_clk   (count_range_clk)
   );
 
-  always @(posedge count_range_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge count_range_clk or negedge count_rst_n) begin
+    if (!count_rst_n) begin
       count_range <= 16'd0;
     end else begin
       count_range <= count_range + 16'd1;
@@ -361,8 +362,8 @@
     .gated_clk   (count_cap_clk)
   );
 
-  always @(posedge count_cap_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge count_cap_clk or negedge count_rst_n) begin
+    if (!count_rst_n) begin
       count_cap <= 16'd0;
     end else begin
       count_cap <= count_cap + 16'd1;
@@ -379,8 +380,8 @@
     .gated_clk   (count_pixel_drop_clk)
   );
 
-  always @(posedge count_pixel_drop_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge count_pixel_drop_clk or negedge count_rst_n) begin
+    if (!count_rst_n) begin
       count_pixel_drop <= 16'd0;
     end else begin
       count_pixel_drop <= count_pixel_drop + 16'd1;
--- a/rtl/lrp_reg_file.v
+++ b/rtl/lrp_reg_file.v
@@ -1,7 +1,7 @@
 // Host register file in the CLK domain.
 module lrp_reg_file #(
   parameter [7:0] BASE_REVISION = 8'h04,
-  parameter [3:0] METAL_REVISION = 4'h0
+  parameter [3:0] METAL_REVISION = 4'h2
 ) (
   input  wire         clk,
   input  wire         rst_n,
@@ -33,6 +33,8 @@
   output wire [7:0]   cfg_k3,
   output reg  [239:0] cfg_thresholds,
   output reg          soft_reset,
+  output reg          clear_counters,
+  input  wire         count_rst_n,
   // STATUS AND EVENTS
   input  wire         status_busy,
   input  wire         status_result_full,
@@ -230,6 +232,16 @@
     end
   end
 
+  // Counter clear, a single-cycle pulse. A write of 1 to CTRL bit 1 clears CNT_RANGE, CNT_CAP,
+  // CNT_PIXDROP and CNT_RECORD through their reset (count_rst_n, made in lrp_core).
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_counters <= 1'b0;
+    end else begin
+      clear_counters <= write & (host_address == ADDR_CTRL) & host_write_data[1];
+    end
+  end
+
   // INTERRUPTS
   // An event in the same cycle as a write-1-to-clear of its bit leaves the bit set.
 
@@ -255,8 +267,8 @@
     .gated_clk   (count_record_clk)
   );
 
-  always @(posedge count_record_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge count_record_clk or negedge count_rst_n) begin
+    if (!count_rst_n) begin
       count_record <= 16'd0;
     end else begin
       count_record <= count_record + 16'd1;
