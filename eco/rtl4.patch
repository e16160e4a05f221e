DROPS counts a drop in the cycle of its clear, and ID carries revision 0x02

diff --git a/rtl/plr_pkg.sv b/rtl/plr_pkg.sv
--- a/rtl/plr_pkg.sv
+++ b/rtl/plr_pkg.sv
@@ -38,6 +38,6 @@
   localparam logic [6:0] ADDR_PERF_LOOP_LAT = 7'h15;
   localparam logic [6:0] ADDR_CHANNEL_BASE = 7'h40;
 
-  localparam logic [31:0] CHIP_ID = 32'h504C_5201;
+  localparam logic [31:0] CHIP_ID = 32'h504C_5202;
 
 endpackage
diff --git a/rtl/plr_regs.sv b/rtl/plr_regs.sv
--- a/rtl/plr_regs.sv
+++ b/rtl/plr_regs.sv
@@ -319,8 +319,9 @@
       drops_samples <= 16'd0;
       drops_records <= 16'd0;
     end else if (write_drops) begin
-      drops_samples <= 16'd0;
-      drops_records <= 16'd0;
+      // A drop in the clear's cycle is counted, as for OVERFLOW
+      drops_samples <= {15'd0, sample_dropped};
+      drops_records <= {15'd0, rec_dropped};
     end else begin
       if (sample_dropped && drops_samples != 16'hFFFF) begin
         drops_samples <= drops_samples + 16'd1;
