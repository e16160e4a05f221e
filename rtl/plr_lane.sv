// Correlator lane: four channels share one four-stage pipeline, channel j entering stage L0 in the
// j-th cycle after smp_valid. L1 steps the carrier and code NCOs and picks the early, prompt and
// late chips, L2 wipes off the carrier, and L3 makes the six saturating accumulations and the dump.
// Each state register is read and written within four stages of one visit, so a channel that
// comes back four cycles later always sees its own last write.
module plr_lane #(
  parameter int LANE_ID = 0
) (
  input  logic         clk,
  input  logic         clk_rst_n,
  input  logic         core_clear,
  input  logic         test_enable,

  input  logic         smp_valid,
  input  logic [5:0]   smp_i,
  input  logic [5:0]   smp_q,
  input  logic [3:0]   gate,
  input  logic [3:0]   dump,
  input  logic [3:0]   dump_tag,
  input  logic [3:0]   meas,
  input  logic [3:0]   start,

  input  logic [31:0]  carr_init [4],
  input  logic [31:0]  code_init [4],
  input  logic [9:0]   code_seed [4],

  input  logic         upd_valid,
  input  logic [3:0]   upd_ch,
  input  logic [31:0]  upd_carr_freq,
  input  logic [31:0]  upd_code_freq,
  input  logic [31:0]  upd_carr_step,

  input  logic [3:0]   dump_ack,
  output logic [3:0]   dump_pending,
  output logic [143:0] dump_data [4],
  output logic [3:0]   dump_tag_q [4],
  output logic [3:0]   dump_done,

  output logic [31:0]  meas_code [4],
  output logic [31:0]  meas_carr [4],
  output logic [3:0]   upd_applied,
  output logic         ch_updated
);

  localparam logic [1:0] LANE = 2'(LANE_ID);

  // Channel state, read by one-hot selects
  logic [31:0]  theta [4];
  logic [31:0]  phi [4];
  logic [10:0]  half_chip [4];
  logic [9:0]   g1 [4];
  logic [9:0]   g2 [4];
  logic [31:0]  carrier_freq [4];
  logic [31:0]  code_freq [4];
  logic [31:0]  carrier_step [4];
  logic [143:0] accumulator [4];
  logic [3:0]   update_pending;
  logic [3:0]   init_pending;
  logic [3:0]   accumulator_zero;
  logic [3:0]   restart;
  logic [3:0]   start_block;

  // L0: channel select
  logic [1:0] phase;
  logic       l0_valid;
  logic [1:0] l0_channel;
  logic [3:0] l0_select;

  assign l0_valid = smp_valid || (phase != 2'd0);
  assign l0_channel = smp_valid ? 2'd0 : phase;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      l0_select[j] = l0_valid && (l0_channel == 2'(j));
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      phase <= 2'd0;
    end else if (core_clear) begin
      phase <= 2'd0;
    end else if (smp_valid) begin
      phase <= 2'd1;
    end else if (phase != 2'd0) begin
      phase <= phase + 2'd1;
    end
  end

  logic       s1_valid;
  logic [3:0] s1_select;
  logic       s1_gate;
  logic       s1_dump;
  logic       s1_meas;
  logic       s1_start;
  logic [3:0] s1_tag;
  logic [5:0] s1_i;
  logic [5:0] s1_q;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      s1_valid <= 1'b0;
      s1_select <= 4'd0;
      s1_gate <= 1'b0;
      s1_dump <= 1'b0;
      s1_meas <= 1'b0;
      s1_start <= 1'b0;
      s1_tag <= 4'd0;
      s1_i <= 6'd0;
      s1_q <= 6'd0;
    end else if (core_clear) begin
      s1_valid <= 1'b0;
      s1_select <= 4'd0;
      s1_gate <= 1'b0;
      s1_dump <= 1'b0;
      s1_meas <= 1'b0;
      s1_start <= 1'b0;
      s1_tag <= 4'd0;
      s1_i <= 6'd0;
      s1_q <= 6'd0;
    end else begin
      s1_valid <= l0_valid;
      s1_select <= l0_select;
      s1_gate <= gate[l0_channel];
      s1_dump <= dump[l0_channel];
      s1_meas <= meas[l0_channel];
      s1_start <= start[l0_channel] || restart[l0_channel];
      s1_tag <= dump_tag;
      s1_i <= smp_i;
      s1_q <= smp_q;
    end
  end

  // A channel is reset at its first visit after a reset, so that disabled channels also leave
  // the core reset in their start state.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      restart <= 4'hf;
    end else if (core_clear) begin
      restart <= 4'hf;
    end else begin
      restart <= restart & ~l0_select;
    end
  end

  // L1: read selects
  logic [3:0] start_here;
  logic [3:0] state_read;
  logic [3:0] freq_read;
  logic [3:0] init_read;
  logic [3:0] step_read;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      start_here[j] = s1_select[j] && s1_start;
      state_read[j] = s1_select[j] && !s1_start;
      init_read[j] = s1_select[j] && (s1_start || init_pending[j]);
      freq_read[j] = s1_select[j] && !init_read[j];
      step_read[j] = state_read[j] && update_pending[j];
    end
  end

  logic [31:0] theta_now;
  logic [31:0] carrier_freq_now;
  logic [31:0] step_now;
  logic [31:0] phi_now;
  logic [31:0] code_freq_now;
  logic [10:0] half_now;
  logic [9:0]  g1_now;
  logic [9:0]  g2_now;

  always_comb begin
    theta_now = 32'd0;
    carrier_freq_now = 32'd0;
    step_now = 32'd0;
    phi_now = 32'd0;
    code_freq_now = 32'd0;
    half_now = 11'd0;
    g1_now = {10{s1_start}};
    g2_now = 10'd0;
    for (int j = 0; j < 4; j++) begin
      theta_now = theta_now | ({32{state_read[j]}} & theta[j]);
      carrier_freq_now = carrier_freq_now | ({32{freq_read[j]}} & carrier_freq[j]);
      carrier_freq_now = carrier_freq_now | ({32{init_read[j]}} & carr_init[j]);
      step_now = step_now | ({32{step_read[j]}} & carrier_step[j]);
      phi_now = phi_now | ({32{state_read[j]}} & phi[j]);
      code_freq_now = code_freq_now | ({32{freq_read[j]}} & code_freq[j]);
      code_freq_now = code_freq_now | ({32{init_read[j]}} & code_init[j]);
      half_now = half_now | ({11{state_read[j]}} & half_chip[j]);
      g1_now = g1_now | ({10{state_read[j]}} & g1[j]);
      g2_now = g2_now | ({10{state_read[j]}} & g2[j]);
      g2_now = g2_now | ({10{start_here[j]}} & code_seed[j]);
    end
  end

  // L1: NCO step and chips
  logic [31:0] theta_next;
  logic [31:0] phi_next;
  logic        phi_carry;
  logic [10:0] half_next;
  logic [9:0]  g1_next;
  logic [9:0]  g2_next;
  logic        chip_early;
  logic        chip_prompt;
  logic        chip_late;

  assign theta_next = theta_now + carrier_freq_now + step_now;
  assign {phi_carry, phi_next} = {1'b0, phi_now} + {1'b0, code_freq_now};

  always_comb begin
    half_next = half_now;
    if (phi_carry) begin
      half_next = (half_now >= 11'd2045) ? 11'd0 : (half_now + 11'd1);
    end
  end

  plr_lane_code u_code (
    .g1          (g1_now),
    .g2          (g2_now),
    .half        (half_now[0]),
    .advance     (phi_carry && half_now[0]),
    .chip_early  (chip_early),
    .chip_prompt (chip_prompt),
    .chip_late   (chip_late),
    .g1_next     (g1_next),
    .g2_next     (g2_next)
  );

  // Loop updates and start frequencies share one write bus. An update wins the bus, and a start
  // that meets an update of another channel writes its initial words at the next visit instead.
  logic [3:0]  update_take;
  logic        bus_update;
  logic [31:0] carrier_freq_bus;
  logic [31:0] code_freq_bus;
  logic [3:0]  freq_write;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      update_take[j] = upd_valid && (upd_ch[3:2] == LANE) && (upd_ch[1:0] == 2'(j)) && !start_here[j];
    end
  end

  assign bus_update = |update_take;
  assign carrier_freq_bus = bus_update ? upd_carr_freq : carrier_freq_now;
  assign code_freq_bus = bus_update ? upd_code_freq : code_freq_now;
  assign freq_write = update_take | (init_read & {4{!bus_update}});

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      update_pending <= 4'd0;
      init_pending <= 4'd0;
      upd_applied <= 4'd0;
    end else if (core_clear) begin
      update_pending <= 4'd0;
      init_pending <= 4'd0;
      upd_applied <= 4'd0;
    end else begin
      upd_applied <= step_read;
      for (int j = 0; j < 4; j++) begin
        if (start_here[j]) begin
          update_pending[j] <= 1'b0;
        end else if (update_take[j]) begin
          update_pending[j] <= 1'b1;
        end else if (step_read[j]) begin
          update_pending[j] <= 1'b0;
        end
        if (update_take[j]) begin
          init_pending[j] <= 1'b0;
        end else if (init_read[j]) begin
          init_pending[j] <= bus_update;
        end
      end
    end
  end

  logic       s2_valid;
  logic [3:0] s2_select;
  logic       s2_gate;
  logic       s2_dump;
  logic       s2_start;
  logic [3:0] s2_tag;
  logic [5:0] s2_i;
  logic [5:0] s2_q;
  logic [2:0] s2_octant;
  logic       s2_chip_early;
  logic       s2_chip_prompt;
  logic       s2_chip_late;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      s2_valid <= 1'b0;
      s2_select <= 4'd0;
      s2_gate <= 1'b0;
      s2_dump <= 1'b0;
      s2_start <= 1'b0;
      s2_tag <= 4'd0;
      s2_i <= 6'd0;
      s2_q <= 6'd0;
      s2_octant <= 3'd0;
      s2_chip_early <= 1'b0;
      s2_chip_prompt <= 1'b0;
      s2_chip_late <= 1'b0;
    end else if (core_clear) begin
      s2_valid <= 1'b0;
      s2_select <= 4'd0;
      s2_gate <= 1'b0;
      s2_dump <= 1'b0;
      s2_start <= 1'b0;
      s2_tag <= 4'd0;
      s2_i <= 6'd0;
      s2_q <= 6'd0;
      s2_octant <= 3'd0;
      s2_chip_early <= 1'b0;
      s2_chip_prompt <= 1'b0;
      s2_chip_late <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_select <= s1_select;
      s2_gate <= s1_gate;
      s2_dump <= s1_dump;
      s2_start <= s1_start;
      s2_tag <= s1_tag;
      s2_i <= s1_i;
      s2_q <= s1_q;
      s2_octant <= theta_now[31:29];
      s2_chip_early <= chip_early;
      s2_chip_prompt <= chip_prompt;
      s2_chip_late <= chip_late;
    end
  end

  // L2: carrier wipe-off
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [8:0] i_wiped;
  logic signed [8:0] q_wiped;
  logic [8:0]        i_minus;
  logic [8:0]        q_minus;

  always_comb begin
    case (s2_octant)
      3'd0: begin
        cosine = 3'sd3;
        sine = 3'sd1;
      end
      3'd1: begin
        cosine = 3'sd1;
        sine = 3'sd3;
      end
      3'd2: begin
        cosine = -3'sd1;
        sine = 3'sd3;
      end
      3'd3: begin
        cosine = -3'sd3;
        sine = 3'sd1;
      end
      3'd4: begin
        cosine = -3'sd3;
        sine = -3'sd1;
      end
      3'd5: begin
        cosine = -3'sd1;
        sine = -3'sd3;
      end
      3'd6: begin
        cosine = 3'sd1;
        sine = -3'sd3;
      end
      default: begin
        cosine = 3'sd3;
        sine = -3'sd1;
      end
    endcase
  end

  // Both sums lie within -128 to 128, so nine bits carry them and their negations.
  assign i_wiped = 9'($signed(s2_i) * cosine) + 9'($signed(s2_q) * sine);
  assign q_wiped = 9'($signed(s2_q) * cosine) - 9'($signed(s2_i) * sine);
  assign i_minus = 9'd0 - i_wiped;
  assign q_minus = 9'd0 - q_wiped;

  // A sample that is gated off adds zero, so the dump takes the sum in every case.
  logic [8:0] product [6];

  always_comb begin
    product[0] = s2_chip_early ? i_minus : i_wiped;
    product[1] = s2_chip_early ? q_minus : q_wiped;
    product[2] = s2_chip_prompt ? i_minus : i_wiped;
    product[3] = s2_chip_prompt ? q_minus : q_wiped;
    product[4] = s2_chip_late ? i_minus : i_wiped;
    product[5] = s2_chip_late ? q_minus : q_wiped;
    for (int x = 0; x < 6; x++) begin
      product[x] = product[x] & {9{s2_gate}};
    end
  end

  logic       s3_valid;
  logic [3:0] s3_select;
  logic [3:0] s3_read;
  logic       s3_gate;
  logic       s3_dump;
  logic       s3_start;
  logic [3:0] s3_tag;
  logic [8:0] s3_product [6];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      s3_valid <= 1'b0;
      s3_select <= 4'd0;
      s3_read <= 4'd0;
      s3_gate <= 1'b0;
      s3_dump <= 1'b0;
      s3_start <= 1'b0;
      s3_tag <= 4'd0;
      for (int x = 0; x < 6; x++) begin
        s3_product[x] <= 9'd0;
      end
    end else if (core_clear) begin
      s3_valid <= 1'b0;
      s3_select <= 4'd0;
      s3_read <= 4'd0;
      s3_gate <= 1'b0;
      s3_dump <= 1'b0;
      s3_start <= 1'b0;
      s3_tag <= 4'd0;
      for (int x = 0; x < 6; x++) begin
        s3_product[x] <= 9'd0;
      end
    end else begin
      s3_valid <= s2_valid;
      s3_select <= s2_select;
      s3_read <= s2_select & ~accumulator_zero & {4{!s2_start}};
      s3_gate <= s2_gate;
      s3_dump <= s2_dump;
      s3_start <= s2_start;
      s3_tag <= s2_tag;
      for (int x = 0; x < 6; x++) begin
        s3_product[x] <= product[x];
      end
    end
  end

  // L3: accumulate and dump. After a dump or a start the accumulator registers are left as they
  // are and a flag reads them as zero, which saves a clear on every accumulator bit. The read
  // select is registered in L2, since the flag of a channel last changed four cycles earlier.
  logic [143:0] accumulator_now;
  logic [143:0] accumulator_sum;

  always_comb begin
    accumulator_now = 144'd0;
    for (int j = 0; j < 4; j++) begin
      accumulator_now = accumulator_now | ({144{s3_read[j]}} & accumulator[j]);
    end
  end

  for (genvar x = 0; x < 6; x++) begin : g_accumulate
    plr_lane_accumulate u_accumulate (
      .value  (accumulator_now[143 - 24 * x -: 24]),
      .addend (s3_product[x]),
      .sum    (accumulator_sum[143 - 24 * x -: 24])
    );
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      accumulator_zero <= 4'hf;
    end else if (core_clear) begin
      accumulator_zero <= 4'hf;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (s3_select[j]) begin
          if (s3_dump) begin
            accumulator_zero[j] <= 1'b1;
          end else if (s3_gate) begin
            accumulator_zero[j] <= 1'b0;
          end else if (s3_start) begin
            accumulator_zero[j] <= 1'b1;
          end
        end
      end
    end
  end

  // A start discards a dump of the sample before it that is still in the pipeline, because the
  // accumulation manager drops the channel's stored dumps when it sees the same start.
  logic [3:0] kill;
  logic [3:0] dump_write;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      kill[j] = (smp_valid && start[j]) || start_block[j];
      dump_write[j] = s3_select[j] && s3_dump && !kill[j];
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      start_block <= 4'd0;
    end else if (core_clear) begin
      start_block <= 4'd0;
    end else begin
      for (int j = 1; j < 4; j++) begin
        if (smp_valid && start[j]) begin
          start_block[j] <= 1'b1;
        end else if (l0_select[j]) begin
          start_block[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      dump_pending <= 4'd0;
      dump_done <= 4'd0;
    end else if (core_clear) begin
      dump_pending <= 4'd0;
      dump_done <= 4'd0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        dump_done[j] <= dump_write[j] && (s3_tag[2:0] == 3'd7);
        if (smp_valid && start[j]) begin
          dump_pending[j] <= 1'b0;
        end else if (dump_write[j]) begin
          dump_pending[j] <= 1'b1;
        end else if (dump_ack[j]) begin
          dump_pending[j] <= 1'b0;
        end
      end
    end
  end

  assign ch_updated = s3_valid;

  // Per-channel state registers on gated clocks
  for (genvar j = 0; j < 4; j++) begin : g_channel
    logic clk_nco;
    logic clk_freq;
    logic clk_meas;
    logic clk_acc;
    logic clk_dump;

    plr_clock_gate u_gate_nco (
      .clk         (clk),
      .enable      (s1_select[j]),
      .test_enable (test_enable),
      .gclk        (clk_nco)
    );

    plr_clock_gate u_gate_freq (
      .clk         (clk),
      .enable      (freq_write[j]),
      .test_enable (test_enable),
      .gclk        (clk_freq)
    );

    plr_clock_gate u_gate_meas (
      .clk         (clk),
      .enable      (s1_select[j] && s1_meas),
      .test_enable (test_enable),
      .gclk        (clk_meas)
    );

    plr_clock_gate u_gate_acc (
      .clk         (clk),
      .enable      (s3_select[j] && s3_gate && !s3_dump),
      .test_enable (test_enable),
      .gclk        (clk_acc)
    );

    plr_clock_gate u_gate_dump (
      .clk         (clk),
      .enable      (dump_write[j]),
      .test_enable (test_enable),
      .gclk        (clk_dump)
    );

    logic [31:0]  theta_q;
    logic [31:0]  phi_q;
    logic [10:0]  half_chip_q;
    logic [9:0]   g1_q;
    logic [9:0]   g2_q;
    logic [31:0]  carrier_freq_q;
    logic [31:0]  code_freq_q;
    logic [31:0]  carrier_step_q;
    logic [31:0]  meas_carr_q;
    logic [31:0]  meas_code_q;
    logic [143:0] accumulator_q;
    logic [143:0] dump_data_q;
    logic [3:0]   dump_tag_reg;

    always_ff @(posedge clk_nco or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        theta_q <= 32'd0;
        phi_q <= 32'd0;
        half_chip_q <= 11'd0;
        g1_q <= 10'd0;
        g2_q <= 10'd0;
      end else begin
        theta_q <= theta_next;
        phi_q <= phi_next;
        half_chip_q <= half_next;
        g1_q <= g1_next;
        g2_q <= g2_next;
      end
    end

    // The step is written with every frequency write and only read while an update is pending.
    always_ff @(posedge clk_freq or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        carrier_freq_q <= 32'd0;
        code_freq_q <= 32'd0;
        carrier_step_q <= 32'd0;
      end else begin
        carrier_freq_q <= carrier_freq_bus;
        code_freq_q <= code_freq_bus;
        carrier_step_q <= upd_carr_step;
      end
    end

    always_ff @(posedge clk_meas or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        meas_carr_q <= 32'd0;
        meas_code_q <= 32'd0;
      end else begin
        meas_carr_q <= theta_next;
        meas_code_q <= {half_next, phi_next[31:11]};
      end
    end

    always_ff @(posedge clk_acc or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        accumulator_q <= 144'd0;
      end else begin
        accumulator_q <= accumulator_sum;
      end
    end

    always_ff @(posedge clk_dump or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        dump_data_q <= 144'd0;
        dump_tag_reg <= 4'd0;
      end else begin
        dump_data_q <= accumulator_sum;
        dump_tag_reg <= s3_tag;
      end
    end

    assign theta[j] = theta_q;
    assign phi[j] = phi_q;
    assign half_chip[j] = half_chip_q;
    assign g1[j] = g1_q;
    assign g2[j] = g2_q;
    assign carrier_freq[j] = carrier_freq_q;
    assign code_freq[j] = code_freq_q;
    assign carrier_step[j] = carrier_step_q;
    assign accumulator[j] = accumulator_q;
    assign meas_carr[j] = meas_carr_q;
    assign meas_code[j] = meas_code_q;
    assign dump_data[j] = dump_data_q;
    assign dump_tag_q[j] = dump_tag_reg;
  end

endmodule
