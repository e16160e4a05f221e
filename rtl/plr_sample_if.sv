// Sample interface: input FIFO, sample cadence, AGC, gain and epoch outputs.
// Samples enter an 8-entry FIFO on smp_clk and are popped on clk at most
// once every four cycles. During a sample path reset the cadence goes on
// with zero samples so the time base keeps running, and popped samples are
// dropped. The gain word and the epoch strobe cross back to smp_clk by toggles.
module plr_sample_if (
  input  logic       clk,
  input  logic       clk_rst_n,
  input  logic       smp_clk_g,
  input  logic       smp_rst_n,
  input  logic       test_mode,
  input  logic [5:0] smp_i,
  input  logic [5:0] smp_q,
  input  logic       core_clear,
  input  logic       sample_clear,
  // Time base state, not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       running,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0] agc_manual,
  input  logic       agc_auto,
  input  logic [7:0] agc_high,
  input  logic [7:0] agc_low,
  input  logic       epoch_start,
  output logic       tick,
  output logic [5:0] tick_i,
  output logic [5:0] tick_q,
  output logic       tick_live,
  output logic       sample_dropped,
  output logic       perf_busy,
  output logic [5:0] agc_gain_now,
  output logic [5:0] agc_gain,
  output logic       epoch
);

  localparam logic [5:0] GAIN_RESET = 6'd32;

  // FIFO write side, smp_clk
  logic [11:0] entry [8];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_gray_smp;
  logic        full;
  logic [3:0]  wr_bin_next;

  plr_sync #(.WIDTH(4)) u_rd_ptr_sync (
    .clk(smp_clk_g),
    .rst_n(smp_rst_n),
    .d(rd_gray),
    .q(rd_gray_smp)
  );

  assign full = (wr_gray == {~rd_gray_smp[3:2], rd_gray_smp[1:0]});
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge smp_clk_g or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else if (!full) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge smp_clk_g) begin
    if (!full) begin
      entry[wr_bin[2:0]] <= {smp_i, smp_q};
    end
  end

  // FIFO read side and cadence, clk
  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [3:0]  wr_gray_clk;
  logic        empty;
  logic [1:0]  gap;
  logic        ready;
  logic        pop;
  logic        zero_tick;
  logic [11:0] head;

  plr_sync #(.WIDTH(4)) u_wr_ptr_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(wr_gray),
    .q(wr_gray_clk)
  );

  assign empty = (rd_gray == wr_gray_clk);
  assign ready = (gap == 2'd3);
  assign pop = ready & ~empty;
  assign zero_tick = ready & sample_clear;
  assign rd_bin_next = rd_bin + 4'd1;
  assign head = entry[rd_bin[2:0]];
  assign perf_busy = ~(empty & ready);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Four cycles from one sample to the next
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      gap <= 2'd3;
    end else if (pop | zero_tick) begin
      gap <= 2'd0;
    end else if (!ready) begin
      gap <= gap + 2'd1;
    end
  end

  // Tick to the time base
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      tick <= 1'b0;
      tick_live <= 1'b0;
      sample_dropped <= 1'b0;
    end else begin
      tick <= ~core_clear & (sample_clear ? ready : pop);
      tick_live <= ~core_clear & ~sample_clear & pop;
      sample_dropped <= pop & (core_clear | sample_clear);
    end
  end

  // tick_i and tick_q also hold the last real sample for the AGC
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      tick_i <= 6'd0;
      tick_q <= 6'd0;
    end else if (pop | zero_tick) begin
      tick_i <= sample_clear ? 6'd0 : head[11:6];
      tick_q <= sample_clear ? 6'd0 : head[5:0];
    end
  end

  // AGC, clk
  logic        agc_sample;
  logic        agc_count_now;
  logic        agc_auto_q;
  logic        agc_large;
  logic        agc_large_q;
  logic [9:0]  agc_count;
  logic [10:0] agc_large_count;
  logic [10:0] agc_large_total;
  logic [5:0]  gain;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      agc_sample <= 1'b0;
      agc_count_now <= 1'b0;
      agc_large_q <= 1'b0;
      agc_auto_q <= 1'b0;
    end else begin
      agc_sample <= pop & ~sample_clear;
      agc_count_now <= agc_sample & ~sample_clear;
      agc_large_q <= agc_large;
      agc_auto_q <= agc_auto;
    end
  end

  assign agc_large = ($signed(tick_i) >= 6'sd24) | ($signed(tick_i) <= -6'sd24)
                   | ($signed(tick_q) >= 6'sd24) | ($signed(tick_q) <= -6'sd24);
  assign agc_large_total = agc_large_count + {10'd0, agc_large_q};

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      agc_count <= 10'd0;
      agc_large_count <= 11'd0;
      gain <= GAIN_RESET;
    end else if (sample_clear | ~agc_auto | ~agc_auto_q) begin
      agc_count <= 10'd0;
      agc_large_count <= 11'd0;
      gain <= agc_manual;
    end else if (agc_count_now) begin
      agc_count <= agc_count + 10'd1;
      if (agc_count == 10'd1023) begin
        agc_large_count <= 11'd0;
        if (agc_large_total > {3'd0, agc_high}) begin
          if (gain != 6'd0) begin
            gain <= gain - 6'd1;
          end
        end else if (agc_large_total < {3'd0, agc_low}) begin
          if (gain != 6'd63) begin
            gain <= gain + 6'd1;
          end
        end
      end else begin
        agc_large_count <= agc_large_total;
      end
    end
  end

  assign agc_gain_now = gain;

  // Gain word to smp_clk, held word with toggle and acknowledge
  logic [5:0] gain_held;
  logic       gain_toggle;
  logic       gain_ack_clk;
  logic       gain_toggle_smp;
  logic       gain_seen;
  logic [5:0] gain_out;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      gain_held <= GAIN_RESET;
      gain_toggle <= 1'b0;
    end else if ((gain_ack_clk == gain_toggle) && (gain != gain_held)) begin
      gain_held <= gain;
      gain_toggle <= ~gain_toggle;
    end
  end

  plr_sync #(.WIDTH(1)) u_gain_sync (
    .clk(smp_clk_g),
    .rst_n(smp_rst_n),
    .d(gain_toggle),
    .q(gain_toggle_smp)
  );

  plr_sync #(.WIDTH(1)) u_gain_ack_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(gain_seen),
    .q(gain_ack_clk)
  );

  always_ff @(posedge smp_clk_g or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      gain_seen <= 1'b0;
      gain_out <= GAIN_RESET;
    end else if (gain_toggle_smp != gain_seen) begin
      gain_seen <= gain_toggle_smp;
      gain_out <= gain_held;
    end
  end

  // Epoch strobe to smp_clk
  logic epoch_toggle;
  logic epoch_toggle_smp;
  logic epoch_seen;
  logic epoch_pulse;
  logic epoch_out;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      epoch_toggle <= 1'b0;
    end else if (epoch_start) begin
      epoch_toggle <= ~epoch_toggle;
    end
  end

  plr_sync #(.WIDTH(1)) u_epoch_sync (
    .clk(smp_clk_g),
    .rst_n(smp_rst_n),
    .d(epoch_toggle),
    .q(epoch_toggle_smp)
  );

  // The extra stage puts the rising edge of the pin on the fourth or fifth
  // smp_clk edge after the one that took the epoch's first sample
  always_ff @(posedge smp_clk_g or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      epoch_seen <= 1'b0;
      epoch_pulse <= 1'b0;
      epoch_out <= 1'b0;
    end else begin
      epoch_seen <= epoch_toggle_smp;
      epoch_pulse <= epoch_toggle_smp ^ epoch_seen;
      epoch_out <= epoch_pulse;
    end
  end

  // Pins hold their reset values in test mode
  assign agc_gain = test_mode ? GAIN_RESET : gain_out;
  assign epoch = epoch_out & ~test_mode;

endmodule
