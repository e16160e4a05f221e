--- a/rtl/plr_chip.sv
+++ b/rtl/plr_chip.sv
@@ -44,26 +44,7 @@
   wire [3:0] core_scan_in;
   wire [3:0] core_scan_out;
 
-  // Pad order per side, counted from the south on the west and east
-  // sides and from the west on the south and north sides
-  //
-  //  slot  west      south      north      east
-  //  0     smp_i0     clk        vdd0       vdd0
-  //  1     smp_i1     smp_clk    vss0       vss0
-  //  2     smp_i2     vdd0       iovdd0     epoch
-  //  3     smp_i3     vss0       iovss0     iovdd0
-  //  4     smp_i4     agc_gain0  rst_n      iovss0
-  //  5     smp_i5     agc_gain1  irq        test_mode
-  //  6     smp_q0     iovdd0     iovdd1     scan_en
-  //  7     smp_q1     iovss0     iovss1     scan_in0
-  //  8     smp_q2     agc_gain2  spi_sck    scan_in1
-  //  9     smp_q3     agc_gain3  spi_cs_n   scan_in2
-  //  10    smp_q4     iovdd1     spi_mosi   scan_in3
-  //  11    smp_q5     iovss1     spi_miso   iovss1
-  //  12    vss0       agc_gain4  iovdd2     scan_out0
-  //  13    vdd0       agc_gain5  iovss2     scan_out1
-  //  14    iovss0     vdd1       vdd1       scan_out2
-  //  15    iovdd0     vss1       vss1       scan_out3
+  // Pad order per side: Lensing-PLR pinout
 
   // The pad pin of an input pad is inout, which the linter takes for a
   // driver of the chip input
--- a/rtl/plr_meas_fifo.sv
+++ b/rtl/plr_meas_fifo.sv
@@ -3,7 +3,10 @@
 // read side fetches a word one SCK edge before the SPI shifter loads it and
 // advances only when the previous word has been sent in full. A core reset
 // stops writes, and the read side flushes by taking the write pointer on
-// every SCK edge that sees the synchronized core reset.
+// every SCK edge that sees the synchronized core reset. A flush moves the Gray
+// read pointer by many counts at once, so while the core reset is set the clk
+// side takes its own write pointer in place of the synchronized read pointer,
+// and the level reads 0.
 module plr_meas_fifo (
   // Write side, clk
   input  logic        clk,
@@ -31,6 +34,7 @@
 
   // Write pointer and level
   logic [8:0] rd_gray_clk;
+  logic [8:0] rd_gray_taken;
   logic [8:0] rd_bin_clk;
   logic [8:0] rd_bin_clk_q;
   logic       full;
@@ -45,9 +49,11 @@
     .q(rd_gray_clk)
   );
 
+  assign rd_gray_taken = core_clear ? wr_gray : rd_gray_clk;
+
   always_comb begin
     for (int b = 0; b < 9; b++) begin
-      rd_bin_clk[b] = ^(rd_gray_clk >> b);
+      rd_bin_clk[b] = ^(rd_gray_taken >> b);
     end
   end
 
