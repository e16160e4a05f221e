// Measurement FIFO flush by a core reset, swept against the core clock with a skewed read pointer
`timescale 1ns/1ps

module plr_fifo_flush_tb;

  localparam int CTRL = 8'h01;
  localparam int STATUS = 8'h02;
  localparam logic [31:0] CORE_RESET = 32'h1;
  localparam logic [31:0] IRQ_LEVEL_EN = 32'h8;
  localparam int IRQ_LEVEL_RESET = 256;
  localparam int DEPTH = 256;

  localparam real CLK_PERIOD = 7.518;
  localparam real SMP_PERIOD = 30.075;
  localparam real RESET_NS = 150.0;
  localparam real CS_HIGH_NS = 100.0;
  localparam real SKEW_NS = 0.8;
  localparam int SHOWN = 10;

  // A read during the core reset returns the empty status. Release 1.5 shows level 0
  // from the third core cycle of the core reset and irq 0 from the fourth.
  localparam int SETTLE_CYCLES = 4;

  // SCK runs at exactly seven core periods (19.0 MHz), so every rising edge of a
  // frame, the flushing one included, has the same phase against clk.
  localparam real SCK_HALF = 3.5 * CLK_PERIOD;

  // Read pointer in Gray code before the flush
  localparam logic [8:0] GRAY_BEFORE = 9'h000;

  // Pins
  logic       clk;
  logic       smp_clk;
  logic       rst_n;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq;
  wire  [5:0] agc_gain;
  wire        epoch;
  wire  [3:0] scan_out;

  plr_chip dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .smp_clk  (smp_clk),
    .smp_i    (6'd0),
    .smp_q    (6'd0),
    .agc_gain (agc_gain),
    .epoch    (epoch),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .scan_in  (4'd0),
    .scan_out (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    smp_clk = 1'b0;
    #11.3;
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  // Skewed read pointer into the clk side
  // The chosen bit reaches the synchronizer at once and the other bits SKEW_NS later.
  // The nonblocking delay keeps every change, as a wire would.
  logic [8:0] early_mask;
  logic [8:0] rd_gray_late;

  always @(dut.u_core.u_meas_fifo.rd_gray) begin
    rd_gray_late <= #(SKEW_NS) dut.u_core.u_meas_fifo.rd_gray;
  end

  initial begin
    early_mask = 9'd0;
    rd_gray_late = 9'd0;
    force dut.u_core.u_meas_fifo.u_rd_ptr_sync.d =
        (dut.u_core.u_meas_fifo.rd_gray & early_mask) | (rd_gray_late & ~early_mask);
  end

  // Point under test
  int         fill;
  logic [8:0] gray_after;
  int         sweep_bit;
  real        sweep_phase;

  // Results
  // The flush checks hold every release to a flush without a false level or flag, and
  // the empty status checks hold it to release 1.5's rule. They are counted apart, so a
  // release without the rule still shows its flush faults on their own.
  int  failures;
  int  shown_flush;
  int  shown_empty;
  int  point_failed;
  int  point_hard;
  int  point_mixed;
  int  point_empty;
  int  point_empty_shown;
  logic [8:0] mixed_value;
  int  count_outside;
  int  count_between;
  int  count_full;
  int  count_reached;
  int  count_irq;
  int  count_flush;
  int  count_status;
  int  count_unexercised;
  int  count_empty_level;
  int  count_empty_flags;
  int  count_empty_status;

  task automatic report(input string kind, input string message);
    string where;
    failures++;
    if (sweep_phase < 0.0)
      where = $sformatf("fill %0d bit %0d sweep", fill, sweep_bit);
    else
      where = $sformatf("fill %0d bit %0d phase %.3f ns, at %.3f ns", fill, sweep_bit, sweep_phase, $realtime);
    if (kind == "empty") begin
      point_empty = 1;
      if (shown_empty < SHOWN) begin
        shown_empty++;
        $display("FAIL empty status, %s: %s", where, message);
      end
    end else begin
      point_failed = 1;
      if (kind == "hard")
        point_hard = 1;
      if (shown_flush < SHOWN) begin
        shown_flush++;
        $display("FAIL flush, %s: %s", where, message);
      end
    end
  endtask

  // Every core cycle from the filled FIFO to the last STATUS read
  logic       watching;
  logic [8:0] level_expected;
  logic       full_low;
  logic       reached_low;
  logic       irq_low;
  int         clear_cycles;
  realtime    last_clk_rise;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  always @(negedge clk) begin
    logic [8:0] level;
    logic       full;
    logic       reached;
    logic [8:0] captured;
    logic       full_rose;
    logic       reached_rose;
    logic       irq_rose;
    string      message;
    if (watching) begin
      level = dut.u_core.u_meas_fifo.level;
      full = dut.u_core.u_meas_fifo.full;
      reached = dut.u_core.u_regs.level_reached;
      captured = dut.u_core.u_meas_fifo.u_rd_ptr_sync.meta;
      if (captured !== GRAY_BEFORE && captured !== gray_after) begin
        point_mixed = 1;
        mixed_value = captured;
      end
      message = $sformatf("level %0d, full %b, level reached %b, irq %b", level, full, reached, irq);
      if (point_mixed)
        message = $sformatf("%s, read pointer captured as %03h", message, mixed_value);

      // Flush: the held level, then 0, and no flag rising once it has fallen
      if (level_expected == 9'(fill) && level === 9'd0)
        level_expected = 9'd0;
      full_rose = full_low && full !== 1'b0;
      reached_rose = reached_low && reached !== 1'b0;
      irq_rose = irq_low && irq !== 1'b0;
      if (level !== level_expected || full_rose || reached_rose || irq_rose) begin
        if (level > 9'(fill) || full_rose || reached_rose || irq_rose)
          report("hard", $sformatf("%s (level expected %0d)", message, level_expected));
        else
          report("soft", $sformatf("%s (level expected %0d)", message, level_expected));
        if (level > 9'(fill))
          count_outside++;
        else if (level !== level_expected)
          count_between++;
        if (full_rose)
          count_full++;
        if (reached_rose)
          count_reached++;
        if (irq_rose)
          count_irq++;
      end
      full_low |= (full === 1'b0);
      reached_low |= (reached === 1'b0);
      irq_low |= (irq === 1'b0);

      // Empty status from SETTLE_CYCLES into the core reset to the end of the point
      // A failing point is shown once, at its first cycle, and every cycle is counted.
      if (dut.u_core.core_clear === 1'b1)
        clear_cycles++;
      if (clear_cycles >= SETTLE_CYCLES) begin
        if (level !== 9'd0)
          count_empty_level++;
        if (full !== 1'b0 || reached !== 1'b0 || irq !== 1'b0)
          count_empty_flags++;
        if ((level !== 9'd0 || full !== 1'b0 || reached !== 1'b0 || irq !== 1'b0) && !point_empty_shown) begin
          point_empty_shown = 1;
          report("empty", $sformatf("%s, %0d core cycles after the core reset was set", message, clear_cycles));
        end
      end
    end
  end

  // Flush edge, its phase and the pointer it sets
  int      flushes;
  realtime flush_phase;

  always @(dut.u_core.u_meas_fifo.rd_gray) begin
    if (watching) begin
      flushes++;
      flush_phase = $realtime - last_clk_rise;
      if (dut.u_core.u_meas_fifo.rd_gray !== gray_after) begin
        report("flush", $sformatf("read pointer went to %03h, expected %03h",
                                  dut.u_core.u_meas_fifo.rd_gray, gray_after));
        count_flush++;
      end
    end
  end

  // SPI host, mode 0
  // Rising edges come phase ns after a clk rising edge. MISO is sampled just
  // before each rising edge, where the host takes it.
  task automatic spi_frame(input logic read, input int addr, input logic [31:0] word_out,
                           output logic [31:0] word_in, input real phase);
    logic [7:0] command;
    int edges;
    command = {read, 7'(addr)};
    edges = read ? 48 : 40;
    word_in = 32'd0;
    @(posedge clk);
    #0.4;
    spi_cs_n = 1'b0;
    spi_mosi = command[7];
    #(4.0 * CLK_PERIOD + phase - 0.4);
    for (int e = 1; e <= edges; e++) begin
      if (read && e >= 17)
        word_in[48 - e] = spi_miso;
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
      if (e < 8)
        spi_mosi = command[7 - e];
      else if (!read && e < 40)
        spi_mosi = word_out[39 - e];
      else
        spi_mosi = 1'b0;
      #(SCK_HALF);
    end
    spi_cs_n = 1'b1;
    #(CS_HIGH_NS);
  endtask

  task automatic reg_write(input int addr, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, addr, data, unused, CLK_PERIOD / 2.0);
  endtask

  task automatic wait_core_clear(input logic value);
    int cycles;
    cycles = 0;
    while (dut.u_core.core_clear !== value && cycles < 64) begin
      @(posedge clk);
      cycles++;
    end
    if (dut.u_core.core_clear !== value) begin
      report("status", $sformatf("core reset did not reach %b", value));
      count_status++;
    end
  endtask

  // One flush: reset, fill, set the core reset, flush at the phase, read, clear it
  task automatic run_point(input int fill_words, input int bit_index, input real phase);
    logic [31:0] value;
    logic        above;
    fill = fill_words;
    above = (fill_words >= IRQ_LEVEL_RESET);
    gray_after = 9'(fill_words ^ (fill_words >> 1));
    sweep_bit = bit_index;
    sweep_phase = phase;
    point_failed = 0;
    point_hard = 0;
    point_mixed = 0;
    point_empty = 0;
    point_empty_shown = 0;
    mixed_value = GRAY_BEFORE;
    early_mask = 9'd1 << bit_index;

    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(CS_HIGH_NS);
    reg_write(CTRL, IRQ_LEVEL_EN);
    wait_core_clear(1'b0);

    // Fill through the FIFO's write port, one word a cycle
    @(negedge clk);
    force dut.u_core.u_meas_fifo.wr_en = 1'b1;
    force dut.u_core.u_meas_fifo.wr_data = 32'hA000_0000;
    repeat (fill_words) @(negedge clk);
    release dut.u_core.u_meas_fifo.wr_en;
    release dut.u_core.u_meas_fifo.wr_data;

    spi_frame(1'b1, STATUS, 32'd0, value, CLK_PERIOD / 2.0);
    if (value[10:0] !== {above, 1'b0, 9'(fill_words)} || irq !== above) begin
      report("status", $sformatf("STATUS %08h and irq %b before the core reset, expected level %0d, level reached %b and irq %b",
                                 value, irq, fill_words, above, above));
      count_status++;
    end

    level_expected = 9'(fill_words);
    full_low = (fill_words < DEPTH);
    reached_low = !above;
    irq_low = !above;
    clear_cycles = 0;
    flushes = 0;
    watching = 1'b1;
    reg_write(CTRL, CORE_RESET | IRQ_LEVEL_EN);
    wait_core_clear(1'b1);
    if (flushes != 0) begin
      report("flush", "read pointer moved before the flushing frame");
      count_flush++;
    end

    // Flushing frame
    // The flush checks take the held level here, from a read ahead of the flush, but the
    // empty status takes only 0.
    spi_frame(1'b1, STATUS, 32'd0, value, phase);
    if (flushes != 1) begin
      report("flush", $sformatf("%0d read pointer changes in the flushing frame", flushes));
      count_flush++;
    end else if (flush_phase < phase - 0.002 || flush_phase > phase + 0.002) begin
      report("flush", $sformatf("flush edge %.3f ns after clk", flush_phase));
      count_flush++;
    end
    if ((value[8:0] !== 9'(fill_words) && value[8:0] !== 9'd0) || value[9] !== 1'b0
        || value[10] !== (value[8:0] >= 9'(IRQ_LEVEL_RESET))) begin
      report("hard", $sformatf("STATUS %08h in the flushing frame", value));
      count_status++;
    end
    if (value[8:0] !== 9'd0 || value[10] !== 1'b0) begin
      report("empty", $sformatf("STATUS %08h in the flushing frame, expected level 0 and level reached 0", value));
      count_empty_status++;
    end

    // Read during the core reset, after the flush
    spi_frame(1'b1, STATUS, 32'd0, value, CLK_PERIOD / 2.0);
    if (dut.u_core.core_clear !== 1'b1) begin
      report("status", "core reset cleared before the read that follows the flush");
      count_status++;
    end
    if (value[8:0] !== 9'd0 || value[10] !== 1'b0) begin
      report("empty", $sformatf("STATUS %08h after the flushing frame, expected level 0 and level reached 0", value));
      count_empty_status++;
    end

    reg_write(CTRL, IRQ_LEVEL_EN);
    spi_frame(1'b1, STATUS, 32'd0, value, CLK_PERIOD / 2.0);
    if (value[10:0] !== 11'd0) begin
      report("hard", $sformatf("STATUS %08h after the core reset, expected level 0", value));
      count_status++;
    end
    repeat (4) @(negedge clk);
    watching = 1'b0;
  endtask

  // Sweeps
  // The flush from 0 to 200 changes bits 2, 3, 5 and 7 of the Gray read pointer. A full
  // FIFO (256) changes only bits 7 and 8, whatever the pointers were before.
  localparam int SWEEPS = 6;
  int sweep_fills [SWEEPS] = '{200, 200, 200, 200, 256, 256};
  int sweep_bits [SWEEPS] = '{7, 2, 3, 5, 8, 7};
  int phases;

  task automatic finish(input string verdict);
    if (failures > 0) begin
      $error("measurement FIFO flush failed");
      $display("BENCH FAIL %s", verdict);
    end else begin
      $display("BENCH PASS %s", verdict);
    end
    $finish;
  endtask

  initial begin
    int failed;
    int hard;
    int mixed;
    int empty;
    int points;
    int empty_points;
    string counts;
    string swept;
    rst_n = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    watching = 1'b0;
    failures = 0;
    shown_flush = 0;
    shown_empty = 0;
    fill = 0;
    sweep_bit = 0;
    sweep_phase = 0.0;
    if (!$value$plusargs("phases=%d", phases))
      phases = 64;

    fork
      begin
        #(real'(phases * SWEEPS) * 30.0e3);
        report("flush", "watchdog");
        count_flush++;
        finish("watchdog");
      end
    join_none

    // Phase sweep
    // Half a step keeps every flush edge clear of a clk edge, where the order of
    // the two would be the simulator's choice.
    points = 0;
    empty_points = 0;
    swept = "";
    for (int s = 0; s < SWEEPS; s++) begin
      if (s == 0 || sweep_fills[s] != sweep_fills[s - 1])
        swept = $sformatf("%s%sfill %0d bits", swept, s == 0 ? "" : ", ", sweep_fills[s]);
      swept = $sformatf("%s %0d", swept, sweep_bits[s]);
      failed = 0;
      hard = 0;
      mixed = 0;
      empty = 0;
      for (int p = 0; p < phases; p++) begin
        run_point(sweep_fills[s], sweep_bits[s], (real'(p) + 0.5) * CLK_PERIOD / real'(phases));
        failed += point_failed;
        hard += point_hard;
        mixed += point_mixed;
        empty += point_empty;
        points++;
      end
      empty_points += empty;
      $display("SWEEP fill %0d bit %0d: %0d of %0d phases failed the flush checks (%0d with level above %0d or a flag rising), %0d captured a mixed pointer and %0d broke the empty status",
               sweep_fills[s], sweep_bits[s], failed, phases, hard, sweep_fills[s], mixed, empty);
      // A sweep that never lands a clk edge inside the skew proves nothing
      if (mixed == 0) begin
        sweep_phase = -1.0;
        report("flush", "no phase captured a mixed pointer");
        count_unexercised++;
      end
    end

    if (failures > shown_flush + shown_empty)
      $display("... %0d more failures not shown", failures - shown_flush - shown_empty);
    counts = $sformatf("out_of_range=%0d between=%0d full=%0d level_reached=%0d irq=%0d flush=%0d status=%0d unexercised=%0d",
                       count_outside, count_between, count_full, count_reached, count_irq, count_flush, count_status,
                       count_unexercised);
    counts = $sformatf("%s empty_level=%0d empty_flags=%0d empty_status=%0d empty_phases=%0d",
                       counts, count_empty_level, count_empty_flags, count_empty_status, empty_points);
    finish($sformatf("phases=%0d (%s, led by %.1f ns, %.3f ns steps), %0d failures: %s",
                     points, swept, SKEW_NS, CLK_PERIOD / real'(phases), failures, counts));
  end

endmodule
