// Register file on clk, with the SPI request handshake and the interrupt.
// A request from the SPI clock is seen through a synchronized toggle, its
// held fields are captured and then served. Hop table words go through the
// scheduler's port and are acknowledged when it answers. The settings keep
// their written values and the time base takes them at its latch points.
module plr_regs
  import plr_pkg::*;
(
  input  logic                           clk,
  input  logic                           clk_rst_n,
  input  logic                           test_mode,
  // SPI request, held fields qualified by the toggle
  input  logic                           req_toggle,
  input  logic                           req_write,
  input  logic                           req_next,
  input  logic                           req_step,
  input  logic [6:0]                     req_addr,
  input  logic [31:0]                    req_wdata,
  output logic                           ack_toggle,
  output logic [31:0]                    rdata,
  // Control
  output logic                           core_reset_bit,
  output logic                           sample_reset_bit,
  output logic                           all_slot,
  // Time base settings
  output logic [15:0]                    slot_len,
  output logic [6:0]                     frame_len,
  output logic [CHANNELS-1:0]            ch_enable,
  output logic [CHANNELS-1:0]            ch_ungated,
  output logic [CHANNELS-1:0]            ch_start_pend,
  output logic [31:0]                    frame_num_val,
  output logic                           frame_num_pend,
  output logic [9:0]                     sample_corr,
  output logic                           sample_corr_pend,
  input  logic                           settings_taken,
  input  logic [CHANNELS-1:0]            ch_start_taken,
  input  logic                           corr_taken,
  // Channel and loop settings
  output logic [CHANNELS-1:0][31:0]      carr_init,
  output logic [CHANNELS-1:0][31:0]      code_init,
  output logic [CHANNELS-1:0][9:0]       code_seed,
  output logic [31:0]                    loop_gain,
  output logic [7:0]                     decim,
  // AGC
  output logic [5:0]                     agc_manual,
  output logic                           agc_auto,
  output logic [7:0]                     agc_high,
  output logic [7:0]                     agc_low,
  input  logic [5:0]                     agc_gain_now,
  // Hop table port
  output logic                           hop_req,
  output logic                           hop_we,
  output logic [7:0]                     hop_addr,
  output logic [31:0]                    hop_wdata,
  input  logic                           hop_ack,
  input  logic [31:0]                    hop_rdata,
  // Status and counters
  input  logic                           running,
  input  logic [31:0]                    frame_num_now,
  input  logic [8:0]                     fifo_level,
  input  logic                           tick,
  input  logic                           tick_live,
  input  logic                           perf_busy,
  input  logic                           sample_dropped,
  input  logic                           rec_dropped,
  input  logic [LANES-1:0]               ch_updated,
  input  logic [15:0]                    loop_lat_max,
  output logic                           loop_lat_clear,
  output logic                           irq
);

  localparam logic [31:0] LOOP_GAIN_MASK = 32'hE00F_FFFF;

  typedef enum logic [1:0] {
    IDLE,
    SERVE,
    HOP_WAIT
  } state_t;

  // Request capture
  logic        req_seen;
  logic        req_sync;
  state_t      state;
  logic        acc_write;
  logic        acc_next;
  logic        acc_step;
  logic [6:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        write_strobe;
  logic [31:0] read_value;

  plr_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      state <= IDLE;
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
      acc_write <= 1'b0;
      acc_next <= 1'b0;
      acc_step <= 1'b0;
      acc_addr <= 7'd0;
      acc_wdata <= 32'd0;
      rdata <= 32'd0;
      hop_req <= 1'b0;
    end else begin
      hop_req <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync != req_seen) begin
            req_seen <= req_sync;
            acc_write <= req_write;
            acc_next <= req_next;
            acc_step <= req_step;
            acc_addr <= req_addr;
            acc_wdata <= req_wdata;
            state <= SERVE;
          end
        end
        SERVE: begin
          if (acc_addr == ADDR_HOP_DATA && !acc_step) begin
            hop_req <= 1'b1;
            state <= HOP_WAIT;
          end else begin
            rdata <= read_value;
            ack_toggle <= ~ack_toggle;
            state <= IDLE;
          end
        end
        HOP_WAIT: begin
          if (hop_ack) begin
            rdata <= hop_rdata;
            ack_toggle <= ~ack_toggle;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign write_strobe = (state == SERVE) & acc_write;

  // Hop table access
  logic [7:0] hop_index;
  logic       hop_advance;

  assign hop_advance = ((state == HOP_WAIT) & hop_ack & acc_write)
                     | ((state == SERVE) & acc_step);
  assign hop_we = acc_write;
  assign hop_addr = acc_next ? hop_index + 8'd1 : hop_index;
  assign hop_wdata = acc_wdata;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      hop_index <= 8'd0;
    end else if (write_strobe && acc_addr == ADDR_HOP_ADDR) begin
      hop_index <= acc_wdata[7:0];
    end else if (hop_advance) begin
      hop_index <= hop_index + 8'd1;
    end
  end

  // Control and settings
  logic [4:0] ctrl;
  logic [8:0] irq_level;

  assign core_reset_bit = ctrl[0];
  assign sample_reset_bit = ctrl[1];
  assign all_slot = ctrl[2];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ctrl <= 5'b00001;
      slot_len <= 16'd1024;
      frame_len <= 7'd8;
      irq_level <= 9'd256;
      decim <= 8'd0;
      agc_manual <= 6'd32;
      agc_auto <= 1'b0;
      agc_high <= 8'd0;
      agc_low <= 8'd0;
      ch_ungated <= '0;
      ch_enable <= '0;
      loop_gain <= 32'd0;
    end else if (write_strobe) begin
      case (acc_addr)
        ADDR_CTRL: begin
          ctrl <= acc_wdata[4:0];
        end
        ADDR_SLOT_LEN: begin
          slot_len <= acc_wdata[15:0];
        end
        ADDR_FRAME_LEN: begin
          frame_len <= acc_wdata[6:0];
        end
        ADDR_IRQ_LEVEL: begin
          irq_level <= acc_wdata[8:0];
        end
        ADDR_DECIM: begin
          decim <= acc_wdata[7:0];
        end
        ADDR_AGC: begin
          agc_manual <= acc_wdata[5:0];
          agc_auto <= acc_wdata[6];
          agc_high <= acc_wdata[15:8];
          agc_low <= acc_wdata[23:16];
        end
        ADDR_CH_UNGATED: begin
          ch_ungated <= acc_wdata[CHANNELS-1:0];
        end
        ADDR_CH_ENABLE: begin
          ch_enable <= acc_wdata[CHANNELS-1:0];
        end
        ADDR_LOOP_GAIN: begin
          loop_gain <= acc_wdata & LOOP_GAIN_MASK;
        end
        default: begin
        end
      endcase
    end
  end

  // Pending settings, a write in the cycle of a take stays pending
  logic write_ch_start;
  logic write_frame_num;
  logic write_sample_corr;

  assign write_ch_start = write_strobe & (acc_addr == ADDR_CH_START);
  assign write_frame_num = write_strobe & (acc_addr == ADDR_FRAME_NUM);
  assign write_sample_corr = write_strobe & (acc_addr == ADDR_SAMPLE_CORR);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ch_start_pend <= '0;
      frame_num_val <= 32'd0;
      frame_num_pend <= 1'b0;
      sample_corr <= 10'd0;
      sample_corr_pend <= 1'b0;
    end else begin
      if (write_ch_start) begin
        ch_start_pend <= (ch_start_pend & ~(settings_taken ? ch_start_taken : '0))
                       | acc_wdata[CHANNELS-1:0];
      end else if (settings_taken) begin
        ch_start_pend <= ch_start_pend & ~ch_start_taken;
      end

      if (write_frame_num) begin
        frame_num_val <= acc_wdata;
        frame_num_pend <= 1'b1;
      end else if (settings_taken) begin
        frame_num_pend <= 1'b0;
      end

      if (write_sample_corr) begin
        sample_corr <= acc_wdata[9:0];
        sample_corr_pend <= 1'b1;
      end else if (corr_taken) begin
        sample_corr <= 10'd0;
        sample_corr_pend <= 1'b0;
      end
    end
  end

  // Channel settings
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        carr_init[c] <= 32'd0;
        code_init[c] <= 32'd0;
        code_seed[c] <= 10'd1;
      end
    end else if (write_strobe && acc_addr[6]) begin
      case (acc_addr[1:0])
        2'd0: begin
          carr_init[acc_addr[5:2]] <= acc_wdata;
        end
        2'd1: begin
          code_init[acc_addr[5:2]] <= acc_wdata;
        end
        2'd2: begin
          code_seed[acc_addr[5:2]] <= acc_wdata[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Status, drops and interrupt
  logic        overflow;
  logic        level_reached;
  logic [15:0] drops_samples;
  logic [15:0] drops_records;
  logic        write_drops;

  assign level_reached = (fifo_level >= irq_level);
  assign write_drops = write_strobe & (acc_addr == ADDR_DROPS);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      overflow <= 1'b0;
    end else if (rec_dropped) begin
      overflow <= 1'b1;
    end else if (write_strobe && acc_addr == ADDR_STATUS && acc_wdata[9]) begin
      overflow <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      drops_samples <= 16'd0;
      drops_records <= 16'd0;
    end else if (write_drops) begin
      drops_samples <= 16'd0;
      drops_records <= 16'd0;
    end else begin
      if (sample_dropped && drops_samples != 16'hFFFF) begin
        drops_samples <= drops_samples + 16'd1;
      end
      if (rec_dropped && drops_records != 16'hFFFF) begin
        drops_records <= drops_records + 16'd1;
      end
    end
  end

  logic irq_q;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (overflow & ctrl[4]) | (level_reached & ctrl[3]);
    end
  end

  assign irq = irq_q & ~test_mode;

  // Performance counters
  logic [31:0] perf_samples;
  logic [31:0] perf_cycles;
  logic [31:0] perf_updates;
  logic        write_perf;
  logic [2:0]  updates_now;

  assign write_perf = write_strobe & (acc_addr == ADDR_PERF_SAMPLES);
  assign loop_lat_clear = write_perf;

  always_comb begin
    updates_now = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      updates_now = updates_now + {2'd0, ch_updated[l]};
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      perf_samples <= 32'd0;
      perf_cycles <= 32'd0;
      perf_updates <= 32'd0;
    end else if (write_perf) begin
      perf_samples <= 32'd0;
      perf_cycles <= 32'd0;
      perf_updates <= 32'd0;
    end else begin
      if (running && tick && tick_live) begin
        perf_samples <= perf_samples + 32'd1;
      end
      if (running && perf_busy) begin
        perf_cycles <= perf_cycles + 32'd1;
      end
      perf_updates <= perf_updates + {29'd0, updates_now};
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (acc_addr[6]) begin
      case (acc_addr[1:0])
        2'd0: begin
          read_value = carr_init[acc_addr[5:2]];
        end
        2'd1: begin
          read_value = code_init[acc_addr[5:2]];
        end
        2'd2: begin
          read_value = {22'd0, code_seed[acc_addr[5:2]]};
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end else begin
      case (acc_addr)
        ADDR_ID: begin
          read_value = CHIP_ID;
        end
        ADDR_CTRL: begin
          read_value = {27'd0, ctrl};
        end
        ADDR_STATUS: begin
          read_value = {20'd0, running, level_reached, overflow, fifo_level};
        end
        ADDR_SLOT_LEN: begin
          read_value = {16'd0, slot_len};
        end
        ADDR_FRAME_LEN: begin
          read_value = {25'd0, frame_len};
        end
        ADDR_FRAME_NUM: begin
          read_value = frame_num_now;
        end
        ADDR_SAMPLE_CORR: begin
          read_value = {22'd0, sample_corr};
        end
        ADDR_IRQ_LEVEL: begin
          read_value = {23'd0, irq_level};
        end
        ADDR_DECIM: begin
          read_value = {24'd0, decim};
        end
        ADDR_DROPS: begin
          read_value = {drops_records, drops_samples};
        end
        ADDR_AGC: begin
          read_value = {2'd0, agc_gain_now, agc_low, agc_high, 1'b0, agc_auto, agc_manual};
        end
        ADDR_CH_START: begin
          read_value = {{(32 - CHANNELS){1'b0}}, ch_start_pend};
        end
        ADDR_CH_UNGATED: begin
          read_value = {{(32 - CHANNELS){1'b0}}, ch_ungated};
        end
        ADDR_CH_ENABLE: begin
          read_value = {{(32 - CHANNELS){1'b0}}, ch_enable};
        end
        ADDR_HOP_ADDR: begin
          read_value = {24'd0, hop_index};
        end
        ADDR_LOOP_GAIN: begin
          read_value = loop_gain;
        end
        ADDR_PERF_SAMPLES: begin
          read_value = perf_samples;
        end
        ADDR_PERF_CYCLES: begin
          read_value = perf_cycles;
        end
        ADDR_PERF_UPDATES: begin
          read_value = perf_updates;
        end
        ADDR_PERF_LOOP_LAT: begin
          read_value = {16'd0, loop_lat_max};
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end
  end

endmodule
