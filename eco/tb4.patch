Testbench of release 1.4: ID revision 0x02, and the drops_clear run

diff --git a/tb/plr_tb.sv b/tb/plr_tb.sv
--- a/tb/plr_tb.sv
+++ b/tb/plr_tb.sv
@@ -28,7 +28,9 @@
   localparam int PERF_LOOP_LAT = 8'h15;
   localparam int CHANNEL_BASE = 8'h40;
 
-  localparam logic [31:0] ID_VALUE = 32'h504C5201;
+  localparam logic [31:0] ID_VALUE = 32'h504C5202;
+  // Case files keep the first release's ID as their magic word
+  localparam logic [31:0] CASE_MAGIC = 32'h504C5201;
   localparam logic [31:0] CORE_RESET = 32'h1;
   localparam logic [31:0] SAMPLE_RESET = 32'h2;
   localparam logic [31:0] ALL_SLOT = 32'h4;
@@ -80,6 +82,18 @@
   localparam int  GAP_LEAD = 259;
   localparam int  EDGE_LOG = 65536;
 
+  // drops_clear run. Every sample clock edge lies DROPS_SMP_PHASE after a core clock edge.
+  // A register request edge placed on a sample edge then reaches the register block in
+  // the cycle in which that sample is dropped, since both cross on the same core edge.
+  // A request edge RECORD_DROP_CYCLES core cycles after an epoch marker reaches it in the
+  // cycle in which the last record of the epoch before is dropped. That value was read
+  // off an RTL run (16 records, 40 cycles apart), and read requests hold every run to it.
+  localparam real DROPS_SMP_PHASE = 3.0;
+  localparam int  DROPS_LEAD = 80;
+  localparam int  DROPS_SATURATE = 65600;
+  localparam int  RECORD_DROP_CYCLES = 622;
+  localparam real DROPS_WATCHDOG_US = 12000.0;
+
   // Pins
   logic       clk;
   logic       smp_clk;
@@ -170,7 +184,7 @@
   initial begin
     clk = 1'b0;
     smp_clk = 1'b0;
-    if ($test$plusargs("test=restart_gap"))
+    if ($test$plusargs("test=restart_gap") || $test$plusargs("test=drops_clear"))
       #(GAP_CLK_START);
     else
       #($urandom_range(0, 7000) / 1000.0);
@@ -193,7 +207,11 @@
         #(GAP_SMP_LOW);
       end
     end
-    #($urandom_range(0, 29000) / 1000.0);
+    if ($test$plusargs("test=drops_clear")) begin
+      #(GAP_CLK_START);
+      #(clk_period / 2.0 + DROPS_SMP_PHASE);
+    end else
+      #($urandom_range(0, 29000) / 1000.0);
     forever begin
       #(smp_period / 2.0);
       if (!smp_stop || smp_clk)
@@ -1382,6 +1400,163 @@
     expect_word("DROPS", value, 32'd0);
   endtask
 
+  // DROPS written as a drop happens. The edge that sends a register request to the core
+  // is SPI edge 8 of a read frame and edge 40 of a one-word write frame. The probe sets
+  // regs_probe, so it starts at 0 even from a random start state.
+  bit          regs_probe = 1'b0;
+  int          sample_meets = 0;
+  int          record_meets = 0;
+  event        deposit_request;
+  logic [15:0] deposit_value;
+  int          meets_start;
+
+  task automatic drops_access_at(input logic write, input realtime request_edge,
+                                 output logic [31:0] value);
+    realtime start;
+    start = request_edge - SCK_HALF - 2.0 * SCK_HALF * (write ? 39 : 7);
+    value = 32'd0;
+    if (start < $realtime + CS_HIGH_NS) begin
+      fail($sformatf("DROPS access planned for %0.3f ns, too late to start its frame", request_edge));
+      return;
+    end
+    #(start - $realtime);
+    if (write)
+      reg_write(DROPS, 32'd0);
+    else
+      reg_read(DROPS, value);
+  endtask
+
+  // The sample clock stops after a planned edge, so the sample of that edge is the last
+  // one dropped, and the access's request edge comes offset core cycles after it. The
+  // second value is DROPS once that drop is through.
+  task automatic sample_drop_access(input logic write, input int offset,
+                                    output logic [31:0] first, output logic [31:0] last);
+    realtime last_edge;
+    @(posedge smp_clk);
+    last_edge = $realtime + real'(DROPS_LEAD) * smp_period;
+    fork
+      begin
+        repeat (DROPS_LEAD) @(posedge smp_clk);
+        smp_stop = 1'b1;
+        if ($realtime < last_edge - 0.001 || $realtime > last_edge + 0.001)
+          fail($sformatf("last sample clock edge at %0.3f ns, planned for %0.3f ns", $realtime, last_edge));
+      end
+    join_none
+    drops_access_at(write, last_edge + real'(offset) * clk_period, first);
+    reg_read(DROPS, last);
+    smp_stop = 1'b0;
+  endtask
+
+  // Epochs are exactly EPOCH samples long here, so marker k comes k epochs after marker 0
+  realtime marker_seen;
+
+  always @(posedge epoch)
+    marker_seen = $realtime;
+
+  task automatic record_drop_access(input logic write, input realtime marker_zero, input int marker,
+                                    input int offset, output logic [31:0] first,
+                                    output logic [31:0] last);
+    realtime marker_time;
+    marker_time = marker_zero + real'(marker) * real'(EPOCH) * smp_period;
+    drops_access_at(write, marker_time + real'(RECORD_DROP_CYCLES + offset) * clk_period, first);
+    reg_read(DROPS, last);
+    if (marker_seen < marker_time - 0.001 || marker_seen > marker_time + 0.001)
+      fail($sformatf("epoch marker %0d at %0.3f ns, expected at %0.3f ns", marker, marker_seen, marker_time));
+  endtask
+
+  // Drop strobes seen together with the clear, in RTL runs
+  task automatic check_meets(input int meets, input int want, input string what);
+    if (!regs_probe)
+      return;
+    if (meets - meets_start != want)
+      fail($sformatf("%s: %0d cycles of a DROPS write with that drop, expected %0d",
+                     what, meets - meets_start, want));
+  endtask
+
+  task automatic test_drops_clear();
+    logic [31:0] first;
+    logic [31:0] value;
+    realtime marker_zero;
+    bring_up();
+    if (!regs_probe)
+      $display("drops_clear: no register block probe (a netlist, or PLR_TB_REGS_PROBE not defined), drop strobes not checked");
+
+    // Core reset: every sample is dropped, four core cycles apart. A read request in the
+    // last drop's cycle does not see it yet, and one a cycle later does.
+    wait_samples(8);
+    sample_drop_access(1'b0, 0, first, value);
+    if (value - first != 32'd1)
+      fail($sformatf("read request in the cycle of the last sample drop: DROPS %08h, then %08h", first, value));
+    sample_drop_access(1'b0, 1, first, value);
+    if (value != first)
+      fail($sformatf("read request a cycle after the last sample drop: DROPS %08h, then %08h", first, value));
+
+    // Clear a cycle before the last sample drop, in its cycle, and a cycle after
+    meets_start = sample_meets;
+    sample_drop_access(1'b1, -1, first, value);
+    expect_word("DROPS cleared a cycle before a sample drop", value, 32'd1);
+    check_meets(sample_meets, 0, "clear a cycle before a sample drop");
+    meets_start = sample_meets;
+    sample_drop_access(1'b1, 0, first, value);
+    $display("drops_clear: DROPS %08h after a clear in the cycle of a sample drop, from a low count", value);
+    expect_word("DROPS cleared in the cycle of a sample drop", value, 32'd1);
+    check_meets(sample_meets, 1, "clear in the cycle of a sample drop");
+    meets_start = sample_meets;
+    sample_drop_access(1'b1, 1, first, value);
+    expect_word("DROPS cleared a cycle after a sample drop", value, 32'd0);
+    check_meets(sample_meets, 0, "clear a cycle after a sample drop");
+
+    // Sample count saturated
+    wait_samples(DROPS_SATURATE);
+    check_reg(DROPS, 32'h0000FFFF, "DROPS after 65,535 sample drops");
+    meets_start = sample_meets;
+    sample_drop_access(1'b1, 0, first, value);
+    $display("drops_clear: DROPS %08h after a clear in the cycle of a sample drop, from 0xFFFF", value);
+    expect_word("DROPS cleared at 0xFFFF in the cycle of a sample drop", value, 32'd1);
+    check_meets(sample_meets, 1, "clear at 0xFFFF in the cycle of a sample drop");
+
+    // Records: every channel ungated in all-slot operation on a silent input. Epochs 0 to
+    // 3 fill the FIFO, which is never read, and every record after them is dropped.
+    reg_write(CTRL, CORE_RESET | ALL_SLOT);
+    reg_write(CH_UNGATED, 32'h0000FFFF);
+    reg_write(CH_ENABLE, 32'h0000FFFF);
+    reg_write(CTRL, ALL_SLOT);
+    @(posedge epoch);
+    marker_zero = $realtime;
+    reg_write(DROPS, 32'd0);
+
+    record_drop_access(1'b0, marker_zero, 5, 0, first, value);
+    if (value - first != 32'h00010000)
+      fail($sformatf("read request in the cycle of the last record drop: DROPS %08h, then %08h", first, value));
+    record_drop_access(1'b0, marker_zero, 6, 1, first, value);
+    if (value != first)
+      fail($sformatf("read request a cycle after the last record drop: DROPS %08h, then %08h", first, value));
+
+    reg_write(STATUS, OVERFLOW);
+    meets_start = record_meets;
+    record_drop_access(1'b1, marker_zero, 7, 0, first, value);
+    $display("drops_clear: DROPS %08h after a clear in the cycle of a record drop, from a low count", value);
+    expect_word("DROPS cleared in the cycle of a record drop", value, 32'h00010000);
+    check_meets(record_meets, 1, "clear in the cycle of a record drop");
+    reg_read(STATUS, value);
+    if (!(value & OVERFLOW))
+      fail("OVERFLOW clear after a record drop");
+
+    // Record count at 0xFFFE from the RTL, so the epoch's first drop saturates it
+    if (!regs_probe) begin
+      $display("drops_clear: clear of the record count at 0xFFFF skipped, no register block probe to deposit 0xFFFE with");
+      return;
+    end
+    deposit_value = 16'hFFFE;
+    -> deposit_request;
+    check_reg(DROPS, 32'hFFFE0000, "DROPS after the record count deposit");
+    meets_start = record_meets;
+    record_drop_access(1'b1, marker_zero, 8, 0, first, value);
+    $display("drops_clear: DROPS %08h after a clear in the cycle of a record drop, from 0xFFFF", value);
+    expect_word("DROPS cleared at 0xFFFF in the cycle of a record drop", value, 32'h00010000);
+    check_meets(record_meets, 1, "clear at 0xFFFF in the cycle of a record drop");
+  endtask
+
   // Full-scale signal over 15 slots between two dumps of an ungated hopping channel, so
   // the prompt I sum saturates. Only the record shows it, as e_pll against the model.
   task automatic test_saturate();
@@ -1521,18 +1696,20 @@
     // The restart run keeps samples exactly four core cycles apart. A fifth cycle before
     // an epoch's first sample lets a restarted channel's last dump start the latency
     // count, which then misses channel 5 and reads 0 against the register's definition.
-    smp_period = (test == "workload" || test == "restart") ? 4.0 * clk_period : 30.075;
+    smp_period = (test == "workload" || test == "restart" || test == "drops_clear") ? 4.0 * clk_period : 30.075;
     if (test == "hop")
       $readmemh($sformatf("tests/cases/hop%0d.hex", seed), case_words);
     else if (test == "resets")
       $readmemh("tests/cases/reset.hex", case_words);
-    else if (test != "registers")
+    else if (test != "registers" && test != "drops_clear")
       $readmemh($sformatf("tests/cases/%s.hex", test), case_words);
-    if (test != "registers" && case_words[H_MAGIC] != ID_VALUE) begin
+    if (test != "registers" && test != "drops_clear" && case_words[H_MAGIC] != CASE_MAGIC) begin
       fail("case file missing");
       finish_run();
     end
     watchdog_us = 1500.0 + 0.04 * real'(case_words[H_RUN] + case_words[I_SEGMENT_RUN + 1]);
+    if (test == "drops_clear")
+      watchdog_us = DROPS_WATCHDOG_US;
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -1550,6 +1727,7 @@
       "settings":   test_settings();
       "restart":    test_restart();
       "restart_gap": test_restart_gap();
+      "drops_clear": test_drops_clear();
       "saturate":   test_saturate();
       "resets":     test_resets();
       default:      fail({"unknown test ", test});
@@ -1558,3 +1736,41 @@
   end
 
 endmodule
+
+// Register block probe of the drops_clear run, bound into the RTL's plr_regs. It reaches
+// inside the design, so only the project's own runs define PLR_TB_REGS_PROBE and build
+// it. A netlist has no plr_regs instance, so there the probe is absent even then.
+`ifdef PLR_TB_REGS_PROBE
+
+module plr_tb_regs_probe (
+  input logic clk,
+  input logic write_drops,
+  input logic sample_dropped,
+  input logic rec_dropped
+);
+
+  initial
+    plr_tb.regs_probe = 1'b1;
+
+  // Clears that meet a drop
+  always @(posedge clk) begin
+    if (write_drops && sample_dropped)
+      plr_tb.sample_meets = plr_tb.sample_meets + 1;
+    if (write_drops && rec_dropped)
+      plr_tb.record_meets = plr_tb.record_meets + 1;
+  end
+
+  // Record count deposit, made between clock edges
+  always @(plr_tb.deposit_request)
+    plr_regs.drops_records = plr_tb.deposit_value;
+
+endmodule
+
+bind plr_regs plr_tb_regs_probe u_tb_probe (
+  .clk(clk),
+  .write_drops(write_drops),
+  .sample_dropped(sample_dropped),
+  .rec_dropped(rec_dropped)
+);
+
+`endif

diff --git a/tb/plr_tb_source.sv b/tb/plr_tb_source.sv
--- a/tb/plr_tb_source.sv
+++ b/tb/plr_tb_source.sv
@@ -206,7 +206,7 @@
       load($sformatf("tests/cases/hop%0d.hex", seed));
     else if (test == "resets")
       load("tests/cases/reset.hex");
-    else if (test != "registers")
+    else if (test != "registers" && test != "drops_clear")
       load($sformatf("tests/cases/%s.hex", test));
   end
 
