// Lensing-PLR top-level testbench, self-checking at the pins
`timescale 1ns/1ps

module plr_tb;

  // Registers
  localparam int ID = 8'h00;
  localparam int CTRL = 8'h01;
  localparam int STATUS = 8'h02;
  localparam int SLOT_LEN = 8'h03;
  localparam int FRAME_LEN = 8'h04;
  localparam int FRAME_NUM = 8'h05;
  localparam int SAMPLE_CORR = 8'h06;
  localparam int IRQ_LEVEL = 8'h07;
  localparam int DECIM = 8'h08;
  localparam int DROPS = 8'h09;
  localparam int AGC = 8'h0A;
  localparam int CH_START = 8'h0B;
  localparam int CH_UNGATED = 8'h0C;
  localparam int CH_ENABLE = 8'h0D;
  localparam int HOP_ADDR = 8'h0E;
  localparam int HOP_DATA = 8'h0F;
  localparam int MEAS_DATA = 8'h10;
  localparam int LOOP_GAIN = 8'h11;
  localparam int PERF_SAMPLES = 8'h12;
  localparam int PERF_CYCLES = 8'h13;
  localparam int PERF_UPDATES = 8'h14;
  localparam int PERF_LOOP_LAT = 8'h15;
  localparam int CHANNEL_BASE = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h504C5201;
  localparam logic [31:0] CORE_RESET = 32'h1;
  localparam logic [31:0] SAMPLE_RESET = 32'h2;
  localparam logic [31:0] ALL_SLOT = 32'h4;
  localparam logic [31:0] IRQ_LEVEL_EN = 32'h8;
  localparam logic [31:0] IRQ_OVERFLOW_EN = 32'h10;
  localparam logic [31:0] OVERFLOW = 32'h200;

  // Case file layout, the same as the model's generator
  localparam int CASE_WORDS = 8192;
  localparam int H_MAGIC = 0;
  localparam int H_SLOT_LEN = 2;
  localparam int H_FRAME_LEN = 3;
  localparam int H_CTRL = 4;
  localparam int H_FRAME_NUM = 5;
  localparam int H_ENABLE = 6;
  localparam int H_UNGATED = 7;
  localparam int H_LOOP_GAIN = 8;
  localparam int H_DECIM = 9;
  localparam int H_RUN = 10;
  localparam int H_DMAX = 18;
  localparam int H_IRQ_LEVEL = 19;
  localparam int H_AGC = 20;
  localparam int H_PARAM = 21;
  localparam int CHANNELS = 32;
  localparam int TABLE = 256;
  localparam int EVENTS = 384;
  localparam int I_EVENTS = 448;
  localparam int I_EPOCHS = 449;
  localparam int I_EPOCH_BASE = 450;
  localparam int I_RECORDS = 451;
  localparam int I_RECORD_BASE = 453;
  localparam int I_SEGMENT_RUN = 456;
  localparam int RECORD_WORDS = 6;

  localparam real SCK_HALF = 25.0;
  localparam real RESET_NS = 150.0;
  localparam real CS_HIGH_NS = 100.0;
  localparam int EPOCH = 8 * 1024;
  localparam int SCAN_CYCLES = 16384;
  localparam logic [3:0] SCAN_PATTERNS [0:1] = '{4'b1010, 4'b0101};

  // Pins
  logic       clk;
  logic       smp_clk;
  logic [5:0] smp_i;
  logic [5:0] smp_q;
  wire  [5:0] agc_gain;
  wire        epoch;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  plr_chip dut (
    .clk      (clk),
    .smp_clk  (smp_clk),
    .smp_i    (smp_i),
    .smp_q    (smp_q),
    .agc_gain (agc_gain),
    .epoch    (epoch),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic   source_arm;
  logic   source_loud;
  int     source_index;
  logic   source_running;
  longint source_edges;

  plr_tb_source u_source (
    .smp_clk (smp_clk),
    .epoch   (epoch),
    .arm     (source_arm),
    .loud    (source_loud),
    .smp_i   (smp_i),
    .smp_q   (smp_q),
    .index   (source_index),
    .running (source_running),
    .edges   (source_edges)
  );

  string       test;
  int          seed;
  real         clk_period;
  real         smp_period;
  int          errors;
  logic        verbose;
  logic [31:0] case_words [0:CASE_WORDS-1];

  // Reporting

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test);
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %0t ns %s: %s", $time, test, message);
    if (errors >= 8)
      finish_run();
  endtask

  task automatic expect_word(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want)
      fail($sformatf("%s read %08h, expected %08h", what, got, want));
  endtask

  // Clocks

  initial begin
    clk = 1'b0;
    smp_clk = 1'b0;
    #($urandom_range(0, 7000) / 1000.0);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // smp_clk stops low once smp_stop is set
  logic smp_stop;

  initial begin
    #($urandom_range(0, 29000) / 1000.0);
    forever begin
      #(smp_period / 2.0);
      if (!smp_stop || smp_clk)
        smp_clk = ~smp_clk;
    end
  end

  // SPI host, mode 0 at 20 MHz

  logic [31:0] tx_words [0:255];
  logic [31:0] rx_words [0:255];
  int          spi_edge;
  longint      edges_at_command;
  longint      edges_at_word_end;
  int          index_at_word_end;
  realtime     release_time;

  // Runs one frame. edges_limit cuts it after that many rising edges, and MOSI is
  // held at 0 from edge zero_from on.
  task automatic spi_transfer(input logic read, input int addr, input int words,
                              input int edges_limit = 0, input int zero_from = 0);
    logic [7:0] command;
    int total;
    command = {read, 7'(addr)};
    total = read ? 16 + 32 * words : 8 + 32 * words;
    if (edges_limit > 0 && edges_limit < total)
      total = edges_limit;
    for (int w = 0; w < words && w < 256; w++)
      rx_words[w] = 32'd0;
    spi_edge = 0;
    spi_cs_n = 1'b0;
    for (int e = 1; e <= total; e++) begin
      logic bit_out;
      if (e <= 8)
        bit_out = command[8 - e];
      else if (!read)
        bit_out = tx_words[(e - 9) / 32][31 - (e - 9) % 32];
      else
        bit_out = 1'b0;
      if (zero_from > 0 && e >= zero_from)
        bit_out = 1'b0;
      spi_mosi = bit_out;
      #(SCK_HALF - 1.0);
      if (read && e >= 17) begin
        int w;
        w = (e - 17) / 32;
        if (w < 256)
          rx_words[w][31 - (e - 17) % 32] = spi_miso;
      end
      #1.0;
      spi_sck = 1'b1;
      spi_edge = e;
      if (e == 8)
        edges_at_command = source_edges;
      if (!read && e >= 9 && (e - 8) % 32 == 0) begin
        index_at_word_end = source_index;
        edges_at_word_end = source_edges;
      end
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_HIGH_NS);
  endtask

  task automatic reg_write(input int addr, input logic [31:0] data);
    tx_words[0] = data;
    spi_transfer(1'b0, addr, 1);
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    spi_transfer(1'b1, addr, 1);
    data = rx_words[0];
  endtask

  task automatic check_reg(input int addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    expect_word(what, got, want);
  endtask

  // Resets

  task automatic wait_release_gap();
    while ($realtime < release_time + 100.0)
      #10;
  endtask

  task automatic pulse_rst(input real length);
    rst_n = 1'b0;
    #(length - 5.0);
    if (irq !== 1'b0 || epoch !== 1'b0 || agc_gain !== 6'd32)
      fail($sformatf("outputs during rst_n: irq %b epoch %b agc_gain %0d", irq, epoch, agc_gain));
    #5.0;
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  task automatic wait_index(input int target);
    realtime limit;
    limit = $realtime + 50000.0 + 31.0 * real'(target);
    while ((!source_running || source_index < target) && $realtime < limit)
      @(posedge smp_clk);
    if (!source_running)
      fail("no epoch marker after a time base start");
  endtask

  task automatic wait_samples(input int count);
    repeat (count) @(posedge smp_clk);
  endtask

  // Expected records and epoch markers

  int          expected_count;
  int          expected_next;
  logic        delta_alive [0:1];
  int          skip_budget;
  int          skipped;
  int          segment;
  int          segment_pulse_base;
  logic [31:0] record_buffer [0:3];
  int          record_fill;

  // Loop state that the records let the testbench follow
  logic [31:0] carr_init_shadow [0:15];
  logic [31:0] code_init_shadow [0:15];
  logic        init_changed [0:15];
  logic        channel_valid [0:15];
  logic [31:0] channel_theta [0:15];
  logic [31:0] channel_code [0:15];
  int          channel_time [0:15];
  logic [31:0] carr_before [0:15];
  logic [31:0] carr_after [0:15];
  logic [31:0] code_before [0:15];
  logic [31:0] code_after [0:15];
  logic [31:0] step_after [0:15];
  int          track_from;
  logic [31:0] track_limit;
  logic [31:0] track_doppler [0:1];
  int          tracked;

  function automatic logic [31:0] expected_word(input int delta, input int k, input int w);
    return case_words[case_words[I_RECORD_BASE + delta] + RECORD_WORDS * k + w];
  endfunction

  function automatic logic [31:0] asr32(input logic [31:0] word, input int shift);
    return $signed(word) >>> shift;
  endfunction

  // Loop filter of the specification, from a record's errors
  task automatic loop_update(input int c, input logic [31:0] word3);
    logic [31:0] gain;
    logic [31:0] ep;
    logic [31:0] ed;
    logic [31:0] aiding;
    gain = case_words[H_LOOP_GAIN];
    ep = gain[31] ? {word3[15:0], 16'h0} : 32'h0;
    ed = gain[30] ? {word3[31:16], 16'h0} : 32'h0;
    carr_before[c] = carr_after[c];
    code_before[c] = code_after[c];
    carr_after[c] = carr_after[c] + asr32(ep, int'(gain[9:5]));
    step_after[c] = asr32(ep, int'(gain[4:0]));
    aiding = gain[29] ? asr32(carr_after[c] - carr_init_shadow[c], int'(gain[19:15])) : 32'h0;
    code_after[c] = code_init_shadow[c] + aiding + asr32(ed, int'(gain[14:10]));
  endtask

  // A closed-loop record follows from the last one and the update between them, whose
  // sample d after the measurement is the only unknown.
  task automatic check_recursion(input int c, input logic [31:0] words [0:3], input int t);
    int samples;
    int dmax;
    logic found;
    longint unsigned code_mod;
    code_mod = 64'd2046 << 32;
    samples = t - channel_time[c];
    dmax = int'(case_words[H_DMAX]);
    found = 1'b0;
    for (int d = 0; d <= dmax && !found; d++) begin
      logic [31:0] theta;
      longint unsigned phase;
      logic [31:0] code_word;
      logic code_ok;
      theta = channel_theta[c] + 32'(samples - d) * carr_after[c] + 32'(d) * carr_before[c]
              + step_after[c];
      phase = ({32'd0, channel_code[c]} << 11) + longint'(samples - d) * {32'd0, code_after[c]}
              + longint'(d) * {32'd0, code_before[c]};
      phase = phase % code_mod;
      code_word = 32'(phase >> 11);
      code_ok = init_changed[c] || words[1] == code_word ||
                words[1] == ((code_word + 1) % (32'd2046 << 21));
      if (theta == words[2] && code_ok)
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("channel %0d record at %0d: phases %08h %08h do not follow the loop update",
                     c, t, words[1], words[2]));
    if (track_limit != 0 && int'(words[0][22:16]) >= track_from) begin
      logic [31:0] advance;
      advance = words[2] - channel_theta[c] - 32'(samples) * track_doppler[c % 2];
      if ($signed(advance) > $signed(track_limit) || $signed(advance) < -$signed(track_limit))
        fail($sformatf("channel %0d epoch %0d: carrier advance off the Doppler by %0d",
                       c, words[0][22:16], $signed(advance)));
      else
        tracked = tracked + 1;
    end
  endtask

  task automatic check_record(input logic [31:0] words [0:3]);
    int k;
    int c;
    int t;
    logic [31:0] flags;
    k = expected_next;
    while (k < expected_count && skip_budget > 0 &&
           expected_word(0, k, 0)[31:16] != words[0][31:16]) begin
      k = k + 1;
      skip_budget = skip_budget - 1;
      skipped = skipped + 1;
    end
    if (k >= expected_count) begin
      fail($sformatf("record %08h %08h %08h %08h beyond the expected ones",
                     words[0], words[1], words[2], words[3]));
      return;
    end
    flags = expected_word(0, k, 5);
    t = int'(expected_word(0, k, 4));
    if (expected_word(0, k, 0)[31:16] != words[0][31:16]) begin
      fail($sformatf("record %0d is %08h %08h %08h %08h, expected %08h %08h %08h %08h", k,
                     words[0], words[1], words[2], words[3], expected_word(0, k, 0),
                     expected_word(0, k, 1), expected_word(0, k, 2), expected_word(0, k, 3)));
      expected_next = k + 1;
      return;
    end
    c = int'(words[0][26:23]);
    if (flags[0]) begin
      logic any;
      any = 1'b0;
      for (int delta = 0; delta < 2; delta++) begin
        logic same;
        same = 1'b1;
        for (int w = 0; w < 4; w++)
          if (words[w] != expected_word(delta, k, w))
            same = 1'b0;
        if (!same)
          delta_alive[delta] = 1'b0;
        any = any | delta_alive[delta];
      end
      if (!any) begin
        fail($sformatf("record %0d channel %0d epoch %0d: %08h %08h %08h %08h, expected %08h %08h %08h %08h",
                       k, c, words[0][22:16], words[0], words[1], words[2], words[3],
                       expected_word(0, k, 0), expected_word(0, k, 1), expected_word(0, k, 2),
                       expected_word(0, k, 3)));
        delta_alive[0] = 1'b1;
        delta_alive[1] = 1'b1;
      end
    end else if (channel_valid[c] && !words[0][27]) begin
      check_recursion(c, words, t);
    end else begin
      fail($sformatf("record %0d channel %0d has no start to follow", k, c));
    end
    if (words[0][27]) begin
      carr_after[c] = carr_init_shadow[c];
      code_after[c] = code_init_shadow[c];
      init_changed[c] = 1'b0;
    end
    loop_update(c, words[3]);
    channel_valid[c] = 1'b1;
    channel_theta[c] = words[2];
    channel_code[c] = words[1];
    channel_time[c] = t;
    expected_next = k + 1;
  endtask

  task automatic feed_word(input logic [31:0] word);
    if (record_fill == 0 && word[31:28] != 4'hA)
      fail($sformatf("FIFO word %08h where a record should start", word));
    else begin
      record_buffer[record_fill] = word;
      record_fill = record_fill + 1;
      if (record_fill == 4) begin
        check_record(record_buffer);
        record_fill = 0;
      end
    end
  endtask

  task automatic begin_segment(input int s);
    segment = s;
    delta_alive[0] = 1'b1;
    delta_alive[1] = 1'b1;
    expected_count = int'(case_words[I_RECORDS]);
    expected_next = 0;
    while (expected_next < expected_count && int'(expected_word(0, expected_next, 5) >> 8) < s)
      expected_next = expected_next + 1;
    record_fill = 0;
    for (int c = 0; c < 16; c++)
      channel_valid[c] = 1'b0;
    segment_pulse_base = u_source.pulse_count;
  endtask

  function automatic int epoch_at(input int k);
    return int'(case_words[int'(case_words[I_EPOCH_BASE]) + k] & 32'hFFFFFF);
  endfunction

  function automatic int segment_delta();
    if (delta_alive[0])
      return 0;
    return 1;
  endfunction

  // Each epoch start of the segment that is due by now must show one marker on the 4th
  // or 5th sample clock after the epoch's first sample, and no other marker may come.
  task automatic check_epochs(input int target);
    int base;
    int run;
    int count;
    int pulse;
    int delta;
    base = int'(case_words[I_EPOCH_BASE]);
    count = int'(case_words[I_EPOCHS]);
    pulse = segment_pulse_base;
    delta = segment_delta();
    run = int'(case_words[I_SEGMENT_RUN + segment]);
    if (target > run + 3)
      target = run + 3;
    if (delta_alive[0] && delta_alive[1])
      fail("source alignment never fixed by an exact record");
    for (int e = 0; e < count; e++) begin
      logic [31:0] entry;
      int start;
      entry = case_words[base + e];
      start = int'(entry[23:0]) + delta;
      if (int'(entry[31:24]) == segment && start + 5 <= target) begin
        if (pulse >= u_source.pulse_count)
          fail($sformatf("no epoch marker for the epoch at sample %0d", start));
        else if (u_source.pulse_at[pulse] != start + 4 && u_source.pulse_at[pulse] != start + 5)
          fail($sformatf("epoch marker after sample %0d for the epoch at sample %0d",
                         u_source.pulse_at[pulse], start));
        pulse = pulse + 1;
      end
    end
    if (pulse < u_source.pulse_count && u_source.pulse_at[pulse] <= target)
      fail($sformatf("extra epoch marker after sample %0d", u_source.pulse_at[pulse]));
    if (u_source.wide_pulses != 0)
      fail("epoch marker wider than one sample clock");
  endtask

  // Host actions

  int event_next;
  int drain_limit;
  int drain_idle_ns;

  task automatic drain(input int most);
    logic [31:0] status;
    int level;
    reg_read(STATUS, status);
    level = int'(status[8:0]);
    if (verbose)
      $display("%0t ns sample %0d: STATUS %08h", $time, source_index, status);
    if (level > most)
      level = most;
    if (level == 0) begin
      #(drain_idle_ns);
      return;
    end
    spi_transfer(1'b1, MEAS_DATA, level);
    for (int w = 0; w < level; w++)
      feed_word(rx_words[w]);
  endtask

  task automatic host_write(input int addr, input logic [31:0] data);
    int c;
    if (addr >= CHANNEL_BASE) begin
      c = (addr - CHANNEL_BASE) / 4;
      if ((addr & 3) == 0) begin
        carr_init_shadow[c] = data;
        init_changed[c] = 1'b1;
      end else if ((addr & 3) == 1) begin
        code_init_shadow[c] = data;
        init_changed[c] = 1'b1;
      end
    end
    reg_write(addr, data);
  endtask

  // Runs the host until the source reaches sample target: case events first, then the
  // measurement FIFO when draining.
  task automatic run_until(input int target, input logic draining);
    int count;
    count = int'(case_words[I_EVENTS]);
    while (!source_running || source_index < target) begin
      if (event_next < count && int'(case_words[EVENTS + 4 * event_next + 3]) != segment)
        event_next = event_next + 1;
      else if (event_next < count && source_running &&
               source_index >= int'(case_words[EVENTS + 4 * event_next])) begin
        host_write(int'(case_words[EVENTS + 4 * event_next + 1]),
                   case_words[EVENTS + 4 * event_next + 2]);
        event_next = event_next + 1;
      end else if (draining) begin
        // An empty FIFO is polled every 8 us, which halves the simulation time of the
        // runs with few records. Within 400 samples of the target or of the next case
        // event the poll stays at 1 us, so writes land as close to their sample as before.
        int upcoming;
        upcoming = target;
        if (event_next < count && int'(case_words[EVENTS + 4 * event_next]) < upcoming)
          upcoming = int'(case_words[EVENTS + 4 * event_next]);
        drain_idle_ns = (source_running && upcoming - source_index > 400) ? 8000 : 1000;
        drain(drain_limit);
        drain_idle_ns = 1000;
      end else
        #500;
    end
  endtask

  task automatic program_case();
    reg_write(CTRL, case_words[H_CTRL] | CORE_RESET);
    reg_write(SLOT_LEN, case_words[H_SLOT_LEN]);
    reg_write(FRAME_LEN, case_words[H_FRAME_LEN]);
    reg_write(FRAME_NUM, case_words[H_FRAME_NUM]);
    reg_write(LOOP_GAIN, case_words[H_LOOP_GAIN]);
    reg_write(DECIM, case_words[H_DECIM]);
    reg_write(IRQ_LEVEL, case_words[H_IRQ_LEVEL]);
    reg_write(AGC, case_words[H_AGC]);
    reg_write(CH_UNGATED, case_words[H_UNGATED]);
    reg_write(CH_ENABLE, case_words[H_ENABLE]);
    // the fourth word of each channel lands on an unused address
    for (int c = 0; c < 16; c++) begin
      carr_init_shadow[c] = case_words[CHANNELS + 4 * c];
      code_init_shadow[c] = case_words[CHANNELS + 4 * c + 1];
      init_changed[c] = 1'b0;
      tx_words[4 * c] = case_words[CHANNELS + 4 * c];
      tx_words[4 * c + 1] = case_words[CHANNELS + 4 * c + 1];
      tx_words[4 * c + 2] = case_words[CHANNELS + 4 * c + 2];
      tx_words[4 * c + 3] = 32'hDEAD0000 | c;
    end
    spi_transfer(1'b0, CHANNEL_BASE, 64);
    if (case_words[H_CTRL] & ALL_SLOT && case_words[H_UNGATED] == case_words[H_ENABLE])
      return;
    reg_write(HOP_ADDR, 0);
    for (int c = 0; c < 16; c++)
      tx_words[c] = case_words[CHANNELS + 4 * c + 3];
    spi_transfer(1'b0, HOP_DATA, 16);
    reg_write(HOP_ADDR, 128);
    for (int w = 0; w < 128; w++)
      tx_words[w] = case_words[TABLE + w];
    spi_transfer(1'b0, HOP_DATA, 128);
  endtask

  task automatic arm_source();
    source_arm = 1'b1;
    wait_samples(2);
    source_arm = 1'b0;
  endtask

  task automatic start_time_base(input int s);
    realtime started;
    begin_segment(s);
    event_next = 0;
    arm_source();
    reg_write(CTRL, case_words[H_CTRL]);
    started = $realtime;
    while (!source_running && $realtime < started + 20000.0)
      #100;
    if (!source_running)
      fail("no epoch marker after the time base start");
    reg_write(DROPS, 0);
  endtask

  // Every record measured before the end of the segment's run must have come
  task automatic finish_records();
    int run;
    int due;
    run = int'(case_words[I_SEGMENT_RUN + segment]);
    due = expected_next;
    while (due < expected_count && int'(expected_word(0, due, 5) >> 8) == segment &&
           int'(expected_word(0, due, 4)) < run)
      due = due + 1;
    if (due > expected_next)
      fail($sformatf("%0d records missing, the first channel %0d epoch %0d measured at %0d",
                     due - expected_next, expected_word(0, expected_next, 0)[26:23],
                     expected_word(0, expected_next, 0)[22:16], expected_word(0, expected_next, 4)));
  endtask

  task automatic drain_rest();
    int run;
    run = int'(case_words[I_SEGMENT_RUN + segment]);
    run_until(run + 400, 1'b1);
    while (expected_next < expected_count && int'(expected_word(0, expected_next, 4)) < run &&
           source_index < run + EPOCH)
      drain(64);
  endtask

  task automatic bring_up(input real reset_length = 200.0);
    #(reset_length);
    rst_n = 1'b1;
    release_time = $realtime;
    wait_release_gap();
    #(CS_HIGH_NS);
    check_reg(ID, ID_VALUE, "ID after reset");
    if ($isunknown({irq, epoch, agc_gain, spi_miso}))
      fail("unknown control output after reset");
  endtask

  // Tests

  // Peak workload: every channel ungated in all-slot operation, drained at 20 MHz
  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] perf [0:3];
    real cycles_per_sample;
    real updates_per_sample;
    bring_up();
    program_case();
    start_time_base(0);

    // Power window. It opens once every channel has taken its first loop update, 400 or more
    // samples into epoch 1, and closes at the last sample of the run, before the drain.
    run_until(epoch_at(1) + 400, 1'b1);
    $display("FIGURE tracking_start_ns %0d", longint'($realtime));
    run_until(int'(case_words[H_RUN]), 1'b1);
    $display("FIGURE tracking_end_ns %0d", longint'($realtime));

    drain_rest();
    finish_records();
    check_epochs(source_index);
    reg_read(DROPS, value);
    expect_word("DROPS at the peak workload", value, 32'd0);
    reg_read(STATUS, value);
    if (value & OVERFLOW)
      fail("OVERFLOW at the peak workload");

    // Stop the sample clock, so that the counters hold once the last sample is through.
    // PERF_CYCLES leaves out the cycles that wait for a sample by its definition.
    smp_stop = 1'b1;
    #2000;
    spi_transfer(1'b1, PERF_SAMPLES, 4);
    for (int w = 0; w < 4; w++)
      perf[w] = rx_words[w];
    if (perf[0] < 32'(case_words[H_RUN]))
      fail($sformatf("PERF_SAMPLES %0d below the %0d samples run", perf[0], case_words[H_RUN]));
    cycles_per_sample = real'(perf[1]) / real'(perf[0] == 0 ? 1 : perf[0]);
    updates_per_sample = real'(perf[2]) / real'(perf[0] == 0 ? 1 : perf[0]);
    $display("FIGURE cycles_per_sample %0.3f", cycles_per_sample);
    $display("FIGURE channel_updates_per_sample %0.3f", updates_per_sample);
    $display("FIGURE nco_update_cycles %0d", perf[3]);
    if ($rtoi(cycles_per_sample * 1000.0 + 0.5) > 4000)
      fail("more than 4.0 core cycles per sample");
    if (perf[2] < 16 * perf[0])
      fail("fewer than 16 channel updates per sample");
    if (perf[3] > 56 || perf[3] == 0)
      fail($sformatf("NCO update latency %0d cycles", perf[3]));
  endtask

  // Hopping operation across frame and epoch starts, loops open
  task automatic test_hop();
    logic [31:0] value;
    bring_up();
    program_case();
    start_time_base(0);
    run_until(int'(case_words[H_PARAM]), 1'b1);
    check_reg(FRAME_NUM, case_words[H_PARAM + 1], "FRAME_NUM inside the frame");
    if (seed == 2)
      check_reg(SAMPLE_CORR, 32'd0, "SAMPLE_CORR after it was taken");
    drain_rest();
    finish_records();
    check_epochs(source_index);
    reg_read(DROPS, value);
    expect_word("DROPS", value, 32'd0);
  endtask

  // Closed loops on transmitters with Doppler, and a sample path reset while tracking
  task automatic test_track();
    logic [31:0] value;
    int index_set;
    int index_clear;
    int manual;
    manual = int'(case_words[H_AGC][5:0]);
    track_from = int'(case_words[H_PARAM]);
    track_limit = case_words[H_PARAM + 1];
    track_doppler[0] = case_words[H_PARAM + 2];
    track_doppler[1] = case_words[H_PARAM + 3];
    bring_up();
    program_case();
    start_time_base(0);
    run_until(int'(case_words[H_PARAM + 4]), 1'b1);

    // automatic gain rises on a signal that seldom reaches 24
    reg_read(AGC, value);
    if (int'(value[29:24]) <= manual)
      fail($sformatf("automatic gain %0d has not risen from %0d", value[29:24], manual));
    reg_write(DROPS, 0);
    reg_write(CTRL, case_words[H_CTRL] | SAMPLE_RESET);
    index_set = index_at_word_end;
    wait_samples(8);
    if (agc_gain !== 6'(manual))
      fail($sformatf("agc_gain %0d during the sample path reset", agc_gain));
    reg_read(AGC, value);
    if (int'(value[29:24]) != manual)
      fail($sformatf("gain %0d during the sample path reset", value[29:24]));
    reg_read(STATUS, value);
    if (!value[11])
      fail("time base stopped by the sample path reset");
    run_until(int'(case_words[H_PARAM + 5]), 1'b0);
    reg_write(CTRL, case_words[H_CTRL]);
    index_clear = index_at_word_end;
    reg_read(DROPS, value);
    if (int'(value[15:0]) < index_clear - index_set - 6 || int'(value[15:0]) > index_clear - index_set + 6)
      fail($sformatf("%0d samples dropped in a reset of %0d", value[15:0], index_clear - index_set));
    reg_read(STATUS, value);
    if (!value[11])
      fail("time base stopped after the sample path reset");

    // the shortest sample path reset, set and cleared in back-to-back frames
    reg_write(DROPS, 0);
    reg_write(CTRL, case_words[H_CTRL] | SAMPLE_RESET);
    index_set = index_at_word_end;
    reg_write(CTRL, case_words[H_CTRL]);
    index_clear = index_at_word_end;
    reg_read(DROPS, value);
    if (int'(value[15:0]) < index_clear - index_set - 6 || int'(value[15:0]) > index_clear - index_set + 6)
      fail($sformatf("%0d samples dropped in a reset of %0d", value[15:0], index_clear - index_set));

    drain_rest();
    finish_records();
    check_epochs(source_index);
    if (tracked < 4 * (10 - track_from))
      fail($sformatf("only %0d records judged for tracking", tracked));
  endtask

  // Registers, bursts, SPI frame resets and rst_n inside a write burst
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern [0:63];
    longint edges_before;
    bring_up();

    // reset values
    spi_transfer(1'b1, ID, 15);
    expect_word("ID", rx_words[0], ID_VALUE);
    expect_word("CTRL", rx_words[1], 32'h1);
    expect_word("STATUS", rx_words[2], 32'h0);
    expect_word("SLOT_LEN", rx_words[3], 32'd1024);
    expect_word("FRAME_LEN", rx_words[4], 32'd8);
    expect_word("FRAME_NUM", rx_words[5], 32'd0);
    expect_word("SAMPLE_CORR", rx_words[6], 32'd0);
    expect_word("IRQ_LEVEL", rx_words[7], 32'd256);
    expect_word("DECIM", rx_words[8], 32'd0);
    expect_word("DROPS records", rx_words[9] & 32'hFFFF0000, 32'd0);
    expect_word("AGC", rx_words[10], 32'h20000020);
    expect_word("CH_START", rx_words[11], 32'd0);
    expect_word("CH_UNGATED", rx_words[12], 32'd0);
    expect_word("CH_ENABLE", rx_words[13], 32'd0);
    expect_word("HOP_ADDR", rx_words[14], 32'd0);
    check_reg(MEAS_DATA, 32'd0, "MEAS_DATA when empty");
    spi_transfer(1'b1, LOOP_GAIN, 111);
    for (int a = LOOP_GAIN; a < 128; a++) begin
      logic [31:0] want;
      want = 32'd0;
      if (a >= CHANNEL_BASE && (a & 3) == 2)
        want = 32'd1;
      expect_word($sformatf("register %02h at reset", a), rx_words[a - LOOP_GAIN], want);
    end

    // samples are dropped and counted while the core is in reset
    reg_read(DROPS, value);
    edges_before = edges_at_command;
    #3000;
    check_drops_rate(value, edges_before);

    // read and write
    check_write(CTRL, 32'hFFFFFFFF, 32'h1F);
    check_write(CTRL, 32'h1, 32'h1);
    check_write(SLOT_LEN, 32'hFFFFFFFF, 32'hFFFF);
    check_write(FRAME_LEN, 32'hFFFFFFFF, 32'h7F);
    check_write(SAMPLE_CORR, 32'hFFFFFFFF, 32'h3FF);
    check_write(IRQ_LEVEL, 32'hFFFFFFFF, 32'h1FF);
    check_write(DECIM, 32'hFFFFFFFF, 32'hFF);
    check_write(CH_UNGATED, 32'hFFFFFFFF, 32'hFFFF);
    check_write(CH_ENABLE, 32'h0000A5A5, 32'hA5A5);
    check_write(HOP_ADDR, 32'hFFFFFFFF, 32'hFF);
    check_write(LOOP_GAIN, 32'hFFFFFFFF, 32'hE00FFFFF);
    check_write(LOOP_GAIN, 32'h5A5A5A5A, 32'h400A5A5A);
    check_write(CH_ENABLE, 32'h0, 32'h0);

    // CH_START collects pending bits
    reg_write(CH_START, 32'h0000A5A5);
    reg_write(CH_START, 32'h00005A00);
    check_reg(CH_START, 32'h0000FFA5, "CH_START pending bits");

    // read-only and unused addresses ignore writes
    check_write(ID, 32'hFFFFFFFF, ID_VALUE);
    for (int w = 0; w < 42; w++)
      tx_words[w] = 32'hFFFFFFFF;
    spi_transfer(1'b0, 8'h16, 42);
    spi_transfer(1'b1, 8'h16, 42);
    for (int w = 0; w < 42; w++)
      expect_word($sformatf("unused address %02h", 8'h16 + w), rx_words[w], 32'd0);
    reg_write(PERF_SAMPLES, 32'hFFFFFFFF);
    spi_transfer(1'b1, PERF_SAMPLES, 4);
    for (int w = 0; w < 4; w++)
      expect_word("PERF with the time base stopped", rx_words[w], 32'd0);

    // STATUS: level bits read only, OVERFLOW clear stays clear
    reg_write(STATUS, 32'hFFFFFFFF);
    check_reg(STATUS, 32'd0, "STATUS after writing ones");

    // irq on the FIFO level: level 0 reaches IRQ_LEVEL 0
    reg_write(IRQ_LEVEL, 32'd0);
    reg_write(CTRL, CORE_RESET | IRQ_LEVEL_EN);
    #200;
    if (irq !== 1'b1)
      fail("irq low with the FIFO level at IRQ_LEVEL 0");
    check_reg(STATUS, 32'h400, "STATUS level reached");
    reg_write(IRQ_LEVEL, 32'd1);
    #200;
    if (irq !== 1'b0)
      fail("irq high below IRQ_LEVEL");
    reg_write(CTRL, CORE_RESET);

    // AGC: every manual gain reaches the pins, automatic gain climbs on a silent input
    reg_write(AGC, 32'h00000015);
    wait_samples(12);
    if (agc_gain !== 6'd21)
      fail($sformatf("agc_gain %0d after a manual gain of 21", agc_gain));
    check_reg(AGC, 32'h15000015, "AGC manual");
    reg_write(AGC, 32'h0000002A);
    wait_samples(6);
    if (agc_gain !== 6'd42)
      fail($sformatf("agc_gain %0d after a manual gain of 42", agc_gain));
    reg_write(AGC, 32'h00FFFF7F);
    check_reg(AGC, 32'h3FFFFF7F, "AGC automatic at the top");
    if (agc_gain !== 6'd63)
      fail($sformatf("agc_gain %0d in automatic mode at 63", agc_gain));
    reg_write(AGC, 32'h00010110);
    reg_write(AGC, 32'h00010150);
    wait_samples(2100);
    reg_read(AGC, value);
    if (value[23:0] !== 24'h010150 || value[29:24] < 6'd17 || value[29:24] > 6'd19)
      fail($sformatf("AGC %08h after two to three blocks rising from 16", value));
    if (agc_gain !== value[29:24])
      fail($sformatf("agc_gain %0d with the gain at %0d", agc_gain, value[29:24]));

    // automatic gain falls on loud samples and stops at 0
    source_loud = 1'b1;
    reg_write(AGC, 32'h00000001);
    reg_write(AGC, 32'h00000041);
    wait_samples(1024 + 512);
    reg_read(AGC, value);
    expect_word("AGC after one loud block from 1", value, 32'h00000041);
    wait_samples(1024);
    reg_read(AGC, value);
    expect_word("AGC after two loud blocks from 1", value, 32'h00000041);
    if (agc_gain !== 6'd0)
      fail($sformatf("agc_gain %0d with the gain at 0", agc_gain));
    source_loud = 1'b0;

    // channel words in one burst, with unused words between them
    for (int w = 0; w < 64; w++) begin
      pattern[w] = $urandom();
      tx_words[w] = pattern[w];
    end
    spi_transfer(1'b0, CHANNEL_BASE, 64);
    spi_transfer(1'b1, CHANNEL_BASE, 64);
    for (int w = 0; w < 64; w++) begin
      logic [31:0] want;
      case (w & 3)
        0, 1: want = pattern[w];
        2: want = pattern[w] & 32'h3FF;
        default: want = 32'd0;
      endcase
      expect_word($sformatf("channel word %02h", CHANNEL_BASE + w), rx_words[w], want);
    end

    // hop table bursts, with HOP_ADDR wrapping
    reg_write(HOP_ADDR, 32'h10);
    for (int w = 0; w < 8; w++) begin
      pattern[w] = $urandom();
      tx_words[w] = pattern[w];
    end
    spi_transfer(1'b0, HOP_DATA, 8);
    check_reg(HOP_ADDR, 32'h18, "HOP_ADDR after an 8-word burst");
    reg_write(HOP_ADDR, 32'h10);
    spi_transfer(1'b1, HOP_DATA, 8);
    for (int w = 0; w < 8; w++)
      expect_word($sformatf("hop word %02h", 16 + w), rx_words[w], pattern[w]);
    check_reg(HOP_ADDR, 32'h18, "HOP_ADDR after an 8-word read burst");
    reg_write(HOP_ADDR, 32'h12);
    spi_transfer(1'b1, HOP_DATA, 2, 16 + 32 + 20);
    check_reg(HOP_ADDR, 32'h13, "HOP_ADDR after a read cut in its second word");
    check_reg(HOP_DATA, pattern[3], "HOP_DATA word again after a cut read");
    reg_write(HOP_ADDR, 32'hFE);
    for (int w = 0; w < 4; w++) begin
      pattern[8 + w] = $urandom();
      tx_words[w] = pattern[8 + w];
    end
    spi_transfer(1'b0, HOP_DATA, 4);
    check_reg(HOP_ADDR, 32'h02, "HOP_ADDR after wrapping");
    reg_write(HOP_ADDR, 32'hFE);
    spi_transfer(1'b1, HOP_DATA, 4);
    for (int w = 0; w < 4; w++)
      expect_word("hop word across the wrap", rx_words[w], pattern[8 + w]);
    reg_write(HOP_ADDR, 32'h11);
    check_reg(HOP_DATA, pattern[1], "single HOP_DATA read");

    // DROPS clears on a write, then counts on
    reg_write(DROPS, 32'd0);
    edges_before = edges_at_word_end;
    reg_read(DROPS, value);
    if (longint'(value) > edges_at_command - edges_before + 2)
      fail($sformatf("DROPS %08h just after clearing", value));

    // SPI frame reset: a write cut after 20 data bits is lost
    tx_words[0] = 32'h00001234;
    check_write(SLOT_LEN, 32'h00000800, 32'h800);
    tx_words[0] = 32'h00001234;
    spi_transfer(1'b0, SLOT_LEN, 1, 28);
    check_reg(SLOT_LEN, 32'h800, "SLOT_LEN after a cut write");
    // cut inside the command byte, then a whole frame
    spi_transfer(1'b1, SLOT_LEN, 1, 5);
    check_reg(ID, ID_VALUE, "ID after a cut command");
    // a burst cut in its second word keeps the first
    tx_words[0] = 32'd300;
    tx_words[1] = 32'd7;
    spi_transfer(1'b0, IRQ_LEVEL, 2, 8 + 32 + 17);
    check_reg(IRQ_LEVEL, 32'd300, "first word of a cut burst");
    check_reg(DECIM, 32'hFF, "second word of a cut burst");

    // rst_n inside a write burst; the rest of the frame is zeros, which would write
    // zeros from address 0 on if the SPI logic left reset inside the frame
    for (int w = 0; w < 16; w++)
      tx_words[w] = 32'h0000_0C00 + w;
    fork
      spi_transfer(1'b0, SLOT_LEN, 16, 0, 8 + 32 * 2 + 5);
      begin
        wait (spi_edge >= 8 + 32 + 10);
        pulse_rst(RESET_NS);
      end
    join
    wait_release_gap();
    spi_transfer(1'b1, ID, 15);
    expect_word("ID after rst_n in a burst", rx_words[0], ID_VALUE);
    expect_word("CTRL after rst_n in a burst", rx_words[1], 32'h1);
    expect_word("SLOT_LEN after rst_n in a burst", rx_words[3], 32'd1024);
    expect_word("FRAME_LEN after rst_n in a burst", rx_words[4], 32'd8);
    expect_word("IRQ_LEVEL after rst_n in a burst", rx_words[7], 32'd256);
    expect_word("DECIM after rst_n in a burst", rx_words[8], 32'd0);
    expect_word("AGC after rst_n in a burst", rx_words[10], 32'h20000020);
    expect_word("CH_START after rst_n in a burst", rx_words[11], 32'd0);
    expect_word("HOP_ADDR after rst_n in a burst", rx_words[14], 32'd0);
    check_reg(CHANNEL_BASE + 2, 32'd1, "CODE_SEED after rst_n in a burst");

    // Scan shift with irq high and a manual gain: the functional outputs hold their reset
    // values, and a constant scan_in comes out once it has filled the chains. The RTL
    // has no chains yet and passes scan_in straight through.
    reg_write(IRQ_LEVEL, 32'd0);
    reg_write(CTRL, CORE_RESET | IRQ_LEVEL_EN);
    reg_write(AGC, 32'h00000015);
    wait_samples(12);
    if (irq !== 1'b1 || agc_gain !== 6'd21)
      fail($sformatf("irq %b agc_gain %0d before scan shift", irq, agc_gain));
    test_mode = 1'b1;
    scan_en = 1'b1;
    foreach (SCAN_PATTERNS[p]) begin
      int cycles;
      scan_in = SCAN_PATTERNS[p];
      cycles = 0;
      do begin
        @(posedge clk);
        #1;
        cycles = cycles + 1;
        if (irq !== 1'b0 || epoch !== 1'b0 || agc_gain !== 6'd32 || spi_miso !== 1'b0)
          fail($sformatf("irq %b epoch %b agc_gain %0d spi_miso %b in scan shift",
                         irq, epoch, agc_gain, spi_miso));
      end while (scan_out !== scan_in && cycles < SCAN_CYCLES);
      if (scan_out !== scan_in)
        fail($sformatf("scan_out %b with scan_in %b held for %0d cycles", scan_out, scan_in, cycles));
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'b0000;
    #20;
    if (scan_out !== 4'b0000)
      fail($sformatf("scan_out %b after scan shift", scan_out));

    // rst_n brings the chip back from scan shift
    pulse_rst(RESET_NS);
    wait_release_gap();
    spi_transfer(1'b1, ID, 11);
    expect_word("ID after scan shift", rx_words[0], ID_VALUE);
    expect_word("CTRL after scan shift", rx_words[1], 32'h1);
    expect_word("IRQ_LEVEL after scan shift", rx_words[7], 32'd256);
    expect_word("AGC after scan shift", rx_words[10], 32'h20000020);
    if (irq !== 1'b0 || agc_gain !== 6'd32)
      fail($sformatf("irq %b agc_gain %0d after scan shift and rst_n", irq, agc_gain));
  endtask

  task automatic check_write(input int addr, input logic [31:0] data, input logic [31:0] want);
    reg_write(addr, data);
    check_reg(addr, want, $sformatf("register %02h after writing %08h", addr, data));
  endtask

  // Dropped samples count at the sample rate: compare with the sample clocks between
  // this read and one made now
  task automatic check_drops_rate(input logic [31:0] first, input longint edges_first);
    logic [31:0] second;
    longint elapsed;
    reg_read(DROPS, second);
    elapsed = edges_at_command - edges_first;
    if (first[31:16] != 16'd0 || second[31:16] != 16'd0)
      fail("records dropped with the core in reset");
    if (longint'(second[15:0]) - longint'(first[15:0]) < elapsed - 2 ||
        longint'(second[15:0]) - longint'(first[15:0]) > elapsed + 2)
      fail($sformatf("DROPS counted %0d samples in %0d sample clocks",
                     second[15:0] - first[15:0], elapsed));
  endtask

  // Measurement FIFO: reads cut at every bit, overflow with a slow host, decimation
  task automatic test_fifo();
    logic [31:0] value;
    logic [31:0] partial;
    int words_read;
    int level;
    int fit;
    int drops;
    bring_up();
    program_case();
    start_time_base(0);
    run_until(epoch_at(1) + 400, 1'b0);
    reg_read(STATUS, value);
    expect_word("STATUS after epoch 0", value, 32'd64 | 32'h800);

    // a read cut after b bits leaves the word for the next frame
    words_read = 0;
    for (int b = 0; b < 32; b++) begin
      spi_transfer(1'b1, MEAS_DATA, 1, 16 + b);
      partial = rx_words[0];
      spi_transfer(1'b1, MEAS_DATA, 1);
      if (b > 0 && (partial >> (32 - b)) != (rx_words[0] >> (32 - b)))
        fail($sformatf("cut after %0d bits sent %08h, the word again is %08h", b, partial, rx_words[0]));
      feed_word(rx_words[0]);
      words_read = words_read + 1;
    end
    spi_transfer(1'b1, MEAS_DATA, 3, 16 + 64 + 13);
    feed_word(rx_words[0]);
    feed_word(rx_words[1]);
    partial = rx_words[2];
    spi_transfer(1'b1, MEAS_DATA, 4);
    if ((partial >> 19) != (rx_words[0] >> 19))
      fail("burst cut in its third word lost that word");
    for (int w = 0; w < 4; w++)
      feed_word(rx_words[w]);
    words_read = words_read + 6;
    reg_read(STATUS, value);
    expect_word("STATUS level after the cut reads", value & 32'h1FF, 32'(64 - words_read));

    // slow host: nothing read for three epochs, so records meet a nearly full FIFO
    level = 64 - words_read;
    run_until(epoch_at(3) + 400, 1'b0);
    reg_read(STATUS, value);
    expect_word("STATUS after epoch 2", value, 32'(level + 128) | 32'h800);
    if (irq !== 1'b0)
      fail("irq below IRQ_LEVEL");
    run_until(epoch_at(4) + 400, 1'b0);
    reg_read(STATUS, value);
    expect_word("STATUS after epoch 3", value, 32'(level + 192) | 32'hC00);
    if (irq !== 1'b1)
      fail("irq low at IRQ_LEVEL");
    run_until(epoch_at(5) + 400, 1'b0);
    fit = (256 - level - 192) / 4;
    drops = 16 - fit;
    reg_read(STATUS, value);
    expect_word("STATUS after the overflow", value, 32'(level + 192 + 4 * fit) | 32'hE00);
    reg_read(DROPS, value);
    expect_word("DROPS after the overflow", value, 32'(drops) << 16);

    // OVERFLOW is write-1-to-clear
    reg_write(STATUS, 32'hFFFFFDFF);
    reg_read(STATUS, value);
    if (!(value & OVERFLOW))
      fail("OVERFLOW cleared by writing 0");
    reg_write(STATUS, OVERFLOW);
    reg_read(STATUS, value);
    if (value & OVERFLOW)
      fail("OVERFLOW not cleared by writing 1");

    // drain: the dropped records are whole and counted
    skip_budget = drops;
    spi_transfer(1'b1, MEAS_DATA, 64);
    for (int w = 0; w < 64; w++)
      feed_word(rx_words[w]);
    run_until(epoch_at(6) + 400, 1'b0);
    reg_read(STATUS, value);
    if (value & OVERFLOW)
      fail("OVERFLOW with room for every record");
    drain_rest();
    while (expected_next < expected_count && source_index < int'(case_words[H_RUN]) + EPOCH)
      drain(64);
    finish_records();
    if (skipped != drops)
      fail($sformatf("%0d records missing, %0d dropped", skipped, drops));
    reg_read(STATUS, value);
    expect_word("STATUS when drained", value, 32'h800);
    if (irq !== 1'b0)
      fail("irq high when drained");
    check_epochs(source_index);
  endtask

  // Core reset with records in the FIFO, and a fresh start after it
  task automatic test_core_reset();
    logic [31:0] value;
    bring_up();
    program_case();
    start_time_base(0);
    run_until(3 * EPOCH + 400, 1'b1);
    run_until(int'(case_words[H_PARAM]), 1'b0);
    reg_read(STATUS, value);
    if (value[8:0] == 9'd0)
      fail("FIFO empty before the core reset");
    check_epochs(source_index);

    // one frame of core reset, which flushes the FIFO
    reg_write(CTRL, case_words[H_CTRL] | CORE_RESET);
    check_reg(MEAS_DATA, 32'd0, "MEAS_DATA in the first frame of the core reset");
    arm_source();
    reg_write(CTRL, case_words[H_CTRL]);
    check_reg(MEAS_DATA, 32'd0, "MEAS_DATA in the first frame after the core reset");
    reg_read(STATUS, value);
    if (value[8:0] != 9'd0)
      fail($sformatf("FIFO level %0d after the core reset", value[8:0]));
    begin_segment(1);
    wait_index(8);
    reg_write(DROPS, 0);
    drain_rest();
    finish_records();
    check_epochs(source_index);
  endtask

  // Channels retasked and restarted while the loops run, and SLOT_LEN changed mid-epoch
  task automatic test_settings();
    bring_up();
    program_case();
    start_time_base(0);
    drain_rest();
    finish_records();
    check_epochs(source_index);
  endtask

  // Channel 1 restarted at the epoch end where channel 5 finishes its epoch. The start
  // discards channel 1's epoch, and the latency counter, cleared in epoch 1 by a case
  // event, must then hold channel 5's update, for which the loop processor was idle.
  task automatic test_restart();
    logic [31:0] value;
    bring_up();
    program_case();
    start_time_base(0);
    run_until(int'(case_words[H_PARAM]), 1'b1);
    reg_read(PERF_LOOP_LAT, value);
    if (value == 32'd0 || value > 32'd56)
      fail($sformatf("PERF_LOOP_LAT %0d after channel 5's update alone", value));
    drain_rest();
    finish_records();
    check_epochs(source_index);
    reg_read(DROPS, value);
    expect_word("DROPS", value, 32'd0);
  endtask

  // Full-scale signal over 15 slots between two dumps of an ungated hopping channel, so
  // the prompt I sum saturates. Only the record shows it, as e_pll against the model.
  task automatic test_saturate();
    logic [31:0] value;
    bring_up();
    program_case();
    check_reg(SLOT_LEN, case_words[H_PARAM], "SLOT_LEN for the long slots");
    start_time_base(0);
    drain_rest();
    finish_records();
    check_epochs(source_index);
    reg_read(DROPS, value);
    expect_word("DROPS", value, 32'd0);
  endtask

  // rst_n alone and with the other resets, in each core cycle of the crossings
  task automatic test_resets();
    logic [31:0] value;
    longint edges_first;
    real step;
    step = clk_period / 2.0;
    bring_up(RESET_NS + real'($urandom_range(0, 400)));
    check_reg(CTRL, 32'h1, "CTRL after the first reset");

    // register write request, rst_n in each half core cycle after the word ends
    for (int o = 0; o < 32; o++) begin
      tx_words[0] = 32'h80 + o;
      fork
        spi_transfer(1'b0, IRQ_LEVEL, 1);
        begin
          wait (spi_edge >= 40);
          #(step * o + real'($urandom_range(0, 1000)) / 1000.0 * step);
          pulse_rst(RESET_NS);
        end
      join
      wait_release_gap();
      check_reg(IRQ_LEVEL, 32'd256, $sformatf("IRQ_LEVEL after rst_n at step %0d of a write", o));
      check_write(IRQ_LEVEL, 32'(o + 1), 32'(o + 1));
    end

    // register read request
    for (int o = 0; o < 32; o++) begin
      fork
        spi_transfer(1'b1, SLOT_LEN, 1);
        begin
          wait (spi_edge >= 8);
          #(step * o);
          pulse_rst(RESET_NS);
        end
      join
      wait_release_gap();
      check_reg(ID, ID_VALUE, $sformatf("ID after rst_n at step %0d of a read", o));
      check_write(SLOT_LEN, 32'h400 + o, 32'h400 + o);
    end

    // input FIFO write, rst_n in each half core cycle after a sample clock edge
    for (int o = 0; o < 10; o++) begin
      @(posedge smp_clk);
      #(step * o);
      pulse_rst(RESET_NS);
      wait_release_gap();
      reg_read(DROPS, value);
      edges_first = edges_at_command;
      #2000;
      check_drops_rate(value, edges_first);
    end

    // every reset together, rst_n inside a frame and released at a random point
    reg_write(CTRL, CORE_RESET | SAMPLE_RESET | ALL_SLOT);
    fork
      spi_transfer(1'b0, SLOT_LEN, 3, 0, 1);
      begin
        wait (spi_edge >= int'($urandom_range(10, 60)));
        pulse_rst(RESET_NS + real'($urandom_range(0, 200)));
      end
    join
    wait_release_gap();
    spi_transfer(1'b1, ID, 15);
    expect_word("CTRL after every reset", rx_words[1], 32'h1);
    expect_word("SLOT_LEN after every reset", rx_words[3], 32'd1024);
    reg_read(DROPS, value);
    edges_first = edges_at_command;
    #2000;
    check_drops_rate(value, edges_first);

    // first epoch after all that, against the model
    program_case();
    check_reg(CH_ENABLE, case_words[H_ENABLE], "CH_ENABLE after the reset sweeps");
    check_reg(CHANNEL_BASE + 4 * 15, case_words[CHANNELS + 4 * 15], "CARR_INIT[15] after the reset sweeps");
    start_time_base(0);
    drain_rest();
    finish_records();
    check_epochs(source_index);
  endtask

  // Pin watch: scan outputs stay 0 in functional operation
  initial begin
    forever begin
      @(posedge smp_clk);
      if (rst_n === 1'b1 && test_mode === 1'b0 && scan_out !== 4'b0000)
        fail($sformatf("scan_out %b in functional operation", scan_out));
    end
  end

  initial begin
    real watchdog_us;
    errors = 0;
    rst_n = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0000;
    source_arm = 1'b0;
    source_loud = 1'b0;
    smp_stop = 1'b0;
    release_time = 0.0;
    drain_limit = 64;
    drain_idle_ns = 1000;
    skip_budget = 0;
    skipped = 0;
    track_limit = 32'd0;
    tracked = 0;
    segment = 0;
    event_next = 0;
    for (int w = 0; w < CASE_WORDS; w++)
      case_words[w] = 32'd0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.518;
    void'($urandom(seed));
    // The restart run keeps samples exactly four core cycles apart. A fifth cycle before
    // an epoch's first sample lets a restarted channel's last dump start the latency
    // count, which then misses channel 5 and reads 0 against the register's definition.
    smp_period = (test == "workload" || test == "restart") ? 4.0 * clk_period : 30.075;
    if (test == "hop")
      $readmemh($sformatf("tests/cases/hop%0d.hex", seed), case_words);
    else if (test == "resets")
      $readmemh("tests/cases/reset.hex", case_words);
    else if (test != "registers")
      $readmemh($sformatf("tests/cases/%s.hex", test), case_words);
    if (test != "registers" && case_words[H_MAGIC] != ID_VALUE) begin
      fail("case file missing");
      finish_run();
    end
    watchdog_us = 1500.0 + 0.04 * real'(case_words[H_RUN] + case_words[I_SEGMENT_RUN + 1]);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog");
        finish_run();
      end
    join_none
    case (test)
      "workload":   test_workload();
      "hop":        test_hop();
      "track":      test_track();
      "registers":  test_registers();
      "fifo":       test_fifo();
      "core_reset": test_core_reset();
      "settings":   test_settings();
      "restart":    test_restart();
      "saturate":   test_saturate();
      "resets":     test_resets();
      default:      fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
