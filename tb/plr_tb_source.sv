// Sample source: pseudolite signals plus noise, as the front end's ADC delivers them
`timescale 1ns/1ps

module plr_tb_source (
  input  logic        smp_clk,
  input  logic        epoch,
  input  logic        arm,
  input  logic        loud,
  output logic [5:0]  smp_i,
  output logic [5:0]  smp_q,
  output int          index,
  output logic        running,
  output longint      edges
);

  localparam int FIRST_INDEX = 6;
  localparam longint unsigned CODE_MOD = 64'd2046 << 32;
  localparam int MAX_TX = 4;
  localparam int CASE_WORDS = 8192;

  // Case file words, as written by the model's generator
  localparam int H_NOISE_SEED = 11;
  localparam int H_NOISE_BITS = 12;
  localparam int H_TX_SLOT_LEN = 13;
  localparam int H_TX_FRAME_LEN = 14;
  localparam int H_TX_GUARD = 15;
  localparam int H_TX_FRAME_NUM = 16;
  localparam int H_TX_COUNT = 17;
  localparam int TRANSMITTERS = 96;
  localparam int TX_WORDS = 10;
  localparam int TABLE = 256;

  logic [31:0] case_words [0:CASE_WORDS-1];
  logic        code_bits [0:MAX_TX-1][0:1022];
  int          tx_count;
  int          burst_frame [0:MAX_TX-1];
  int          burst_slot_now [0:MAX_TX-1];
  logic        waiting;
  logic        loaded;

  // Epoch marker log, read by the testbench
  localparam int MAX_PULSES = 256;
  int          pulse_at [0:MAX_PULSES-1];
  int          pulse_count;
  int          wide_pulses;

  function automatic logic [31:0] hop_mix(input logic [31:0] seed, input logic [31:0] frame);
    logic [31:0] x;
    x = seed ^ frame;
    for (int round = 0; round < 4; round++) begin
      x = x ^ (case_words[TABLE + int'(x[31:25])] & 32'h00FFFFFF);
      x = {x[23:0], x[31:24]};
    end
    return x;
  endfunction

  function automatic logic [31:0] noise_hash(input logic [31:0] j, input logic [31:0] seed);
    logic [31:0] h;
    h = j * 32'h9E3779B1 + seed;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA77;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE3D;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int cos_t(input logic [2:0] k);
    case (k)
      3'd0: return 3;
      3'd1: return 1;
      3'd2: return -1;
      3'd3: return -3;
      3'd4: return -3;
      3'd5: return -1;
      3'd6: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int sin_t(input logic [2:0] k);
    case (k)
      3'd0: return 1;
      3'd1: return 3;
      3'd2: return 3;
      3'd3: return 1;
      3'd4: return -1;
      3'd5: return -3;
      3'd6: return -3;
      default: return -1;
    endcase
  endfunction

  // Gold code, register bit i-1 holding stage i
  task automatic make_code(input int tx, input logic [9:0] seed);
    logic [9:0] g1;
    logic [9:0] g2;
    logic fb1;
    logic fb2;
    g1 = 10'h3FF;
    g2 = seed;
    for (int chip = 0; chip < 1023; chip++) begin
      code_bits[tx][chip] = g1[9] ^ g2[9];
      fb1 = g1[2] ^ g1[9];
      fb2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
      g1 = {g1[8:0], fb1};
      g2 = {g2[8:0], fb2};
    end
  endtask

  task automatic load(input string path);
    for (int w = 0; w < CASE_WORDS; w++)
      case_words[w] = 32'd0;
    $readmemh(path, case_words);
    tx_count = int'(case_words[H_TX_COUNT]);
    for (int p = 0; p < MAX_TX; p++) begin
      make_code(p, case_words[TRANSMITTERS + TX_WORDS * p + 1][9:0]);
      burst_frame[p] = 32'h7FFFFFFF;
      burst_slot_now[p] = 0;
    end
    loaded = 1'b1;
  endtask

  function automatic int clamp6(input int value);
    if (value > 31)
      return 31;
    if (value < -32)
      return -32;
    return value;
  endfunction

  task automatic sample_at(input int j, output int i_out, output int q_out);
    logic [31:0] h;
    int mask;
    int half;
    int i_sum;
    int q_sum;
    h = noise_hash(j, case_words[H_NOISE_SEED]);
    mask = (1 << case_words[H_NOISE_BITS]) - 1;
    half = (mask + 1) / 2;
    i_sum = int'(h & mask) - half;
    q_sum = int'((h >> 8) & mask) - half;
    for (int p = 0; p < tx_count; p++) begin
      int base;
      int mode;
      longint unsigned phase;
      logic [31:0] theta;
      int sign;
      logic on;
      int gain;
      base = TRANSMITTERS + TX_WORDS * p;
      mode = int'(case_words[base]);
      if (mode != 0) begin
        phase = ({32'd0, case_words[base + 3]} << 32) | {32'd0, case_words[base + 4]};
        phase = (phase + longint'(j) * {32'd0, case_words[base + 2]}) % CODE_MOD;
        sign = code_bits[p][int'(phase >> 33)] ? -1 : 1;
        theta = case_words[base + 6] + j * case_words[base + 5];
        on = 1'b1;
        if (mode >= 2) begin
          longint slot_len;
          longint frame_samples;
          longint rel;
          longint frame;
          longint in_frame;
          longint slot;
          longint pos;
          slot_len = longint'(case_words[H_TX_SLOT_LEN]);
          frame_samples = slot_len * longint'(case_words[H_TX_FRAME_LEN]);
          rel = longint'(j) - longint'(case_words[base + 9]);
          frame = (rel >= 0) ? rel / frame_samples : -((-rel + frame_samples - 1) / frame_samples);
          in_frame = rel - frame * frame_samples;
          slot = in_frame / slot_len;
          pos = in_frame - slot * slot_len;
          if (mode == 3)
            burst_slot_now[p] = int'(slot);
          else if (int'(frame) != burst_frame[p]) begin
            burst_frame[p] = int'(frame);
            burst_slot_now[p] = int'(hop_mix(case_words[base + 8],
                                             case_words[H_TX_FRAME_NUM] + 32'(frame))
                                     % case_words[H_TX_FRAME_LEN]);
          end
          on = (slot == longint'(burst_slot_now[p])) &&
               (pos < slot_len - longint'(case_words[H_TX_GUARD]));
        end
        gain = on ? int'(case_words[base + 7]) * sign : 0;
        i_sum += gain * cos_t(theta[31:29]);
        q_sum += gain * sin_t(theta[31:29]);
      end
    end
    i_out = clamp6(i_sum);
    q_out = clamp6(q_sum);
  endtask

  initial begin
    string test;
    int seed;
    loaded = 1'b0;
    tx_count = 0;
    for (int w = 0; w < CASE_WORDS; w++)
      case_words[w] = 32'd0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (test == "hop")
      load($sformatf("tests/cases/hop%0d.hex", seed));
    else if (test == "resets")
      load("tests/cases/reset.hex");
    else if (test != "registers")
      load($sformatf("tests/cases/%s.hex", test));
  end

  // Drive each sample 5 ns after the rising edge that took the last one, and look for
  // the epoch marker of that edge. The first marker after arming fixes the index: the
  // edge that shows it took sample 5, and samples before 6 are zero. Every marker is
  // logged with the index of the sample taken on its edge, or -1 while not running.
  initial begin
    int taken;
    logic epoch_last;
    smp_i = 6'd0;
    smp_q = 6'd0;
    index = 0;
    running = 1'b0;
    waiting = 1'b0;
    edges = 0;
    pulse_count = 0;
    wide_pulses = 0;
    epoch_last = 1'b0;
    forever begin
      @(posedge smp_clk);
      #5;
      edges = edges + 1;
      taken = -1;
      if (arm) begin
        waiting = 1'b1;
        running = 1'b0;
      end
      if (running) begin
        taken = index;
        index = index + 1;
      end else if (waiting && epoch === 1'b1) begin
        waiting = 1'b0;
        running = 1'b1;
        taken = FIRST_INDEX - 1;
        index = FIRST_INDEX;
      end
      if (epoch === 1'b1) begin
        if (epoch_last === 1'b1)
          wide_pulses = wide_pulses + 1;
        else if (pulse_count < MAX_PULSES) begin
          pulse_at[pulse_count] = taken;
          pulse_count = pulse_count + 1;
        end
      end
      epoch_last = epoch;
      if (running && loaded) begin
        int i_value;
        int q_value;
        sample_at(index, i_value, q_value);
        smp_i = 6'(i_value);
        smp_q = 6'(q_value);
      end else if (loud) begin
        smp_i = 6'(28);
        smp_q = 6'(-28);
      end else begin
        smp_i = 6'd0;
        smp_q = 6'd0;
      end
    end
  end

endmodule
