// Hop scheduler: owns the hop table memory and computes every channel's burst slot of the next
// frame while the time base runs the current one. For each channel it reads the seed and four
// mixing table words, one memory read at a time, then reduces the result modulo the frame length
// in a serial divider. The host port has priority on the memory and the computation waits a cycle.
module plr_hop_sched (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        core_clear,

  input  logic        tick,
  input  logic [5:0]  tick_i,
  input  logic [5:0]  tick_q,
  input  logic        tick_live,

  input  logic [15:0] slot_len,
  input  logic [6:0]  frame_len,
  input  logic        all_slot,
  input  logic [15:0] ch_enable,
  input  logic [15:0] ch_ungated,
  input  logic [15:0] ch_start_pend,
  input  logic [31:0] frame_num_val,
  input  logic        frame_num_pend,
  input  logic [9:0]  sample_corr,
  input  logic        sample_corr_pend,

  input  logic        hop_req,
  input  logic        hop_we,
  input  logic [7:0]  hop_addr,
  input  logic [31:0] hop_wdata,

  output logic        settings_taken,
  output logic [15:0] ch_start_taken,
  output logic        corr_taken,
  output logic        hop_ack,
  output logic [31:0] hop_rdata,

  output logic        running,
  output logic [31:0] frame_num_now,
  output logic        epoch_start,

  output logic        smp_valid,
  output logic [5:0]  smp_i,
  output logic [5:0]  smp_q,
  output logic [15:0] gate,
  output logic [15:0] dump,
  output logic [3:0]  dump_tag,
  output logic [15:0] meas,
  output logic [15:0] start
);

  logic        calc_start;
  logic [31:0] calc_frame;
  logic [6:0]  calc_length;
  logic        calc_done;
  logic        slot_write;
  logic [3:0]  slot_channel;
  logic [5:0]  slot_value;

  plr_timebase u_timebase (
    .clk              (clk),
    .clk_rst_n        (clk_rst_n),
    .core_clear       (core_clear),
    .tick             (tick),
    .tick_i           (tick_i),
    .tick_q           (tick_q),
    .tick_live        (tick_live),
    .slot_len         (slot_len),
    .frame_len        (frame_len),
    .all_slot         (all_slot),
    .ch_enable        (ch_enable),
    .ch_ungated       (ch_ungated),
    .ch_start_pend    (ch_start_pend),
    .frame_num_val    (frame_num_val),
    .frame_num_pend   (frame_num_pend),
    .sample_corr      (sample_corr),
    .sample_corr_pend (sample_corr_pend),
    .settings_taken   (settings_taken),
    .ch_start_taken   (ch_start_taken),
    .corr_taken       (corr_taken),
    .running          (running),
    .frame_num_now    (frame_num_now),
    .epoch_start      (epoch_start),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .gate             (gate),
    .dump             (dump),
    .dump_tag         (dump_tag),
    .meas             (meas),
    .start            (start),
    .calc_start       (calc_start),
    .calc_frame       (calc_frame),
    .calc_length      (calc_length),
    .calc_done        (calc_done),
    .slot_write       (slot_write),
    .slot_channel     (slot_channel),
    .slot_value       (slot_value)
  );

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    MIX,
    DIVIDE,
    STORE
  } state_t;

  state_t      state;
  logic [3:0]  channel;
  logic [2:0]  round;
  logic [31:0] mix;
  logic [31:0] mixed;

  // Memory port, host first
  logic        engine_read;
  logic [7:0]  engine_addr;
  logic        mem_en;
  logic        mem_we;
  logic        mem_re;
  logic [7:0]  mem_addr;
  logic [31:0] mem_dout;
  logic        read_issued;
  logic [31:0] read_data;
  logic        host_issued;

  assign engine_read = (state == READ) && !hop_req;
  assign engine_addr = (round == 3'd0) ? {4'd0, channel} : {1'b1, mix[31:25]};

  assign mem_en = hop_req || engine_read;
  assign mem_we = hop_req && hop_we;
  assign mem_re = hop_req ? !hop_we : engine_read;
  assign mem_addr = hop_req ? hop_addr : engine_addr;

  plr_sram_256x32 u_sram (
    .clk  (clk),
    .en   (mem_en),
    .we   (mem_we),
    .re   (mem_re),
    .addr (mem_addr),
    .din  (hop_wdata),
    .dout (mem_dout)
  );

  // Read capture and host acknowledge
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      read_issued <= 1'b0;
      read_data <= 32'd0;
      host_issued <= 1'b0;
      hop_ack <= 1'b0;
    end else begin
      read_issued <= mem_en && mem_re;
      if (read_issued) begin
        read_data <= mem_dout;
      end
      host_issued <= hop_req;
      hop_ack <= host_issued;
    end
  end

  assign hop_rdata = read_data;

  // Keyed permutation
  assign mixed = mix ^ {8'd0, read_data[23:0]};

  logic [5:0]  remainder;
  logic [6:0]  remainder_shifted;
  logic [5:0]  remainder_next;
  logic [4:0]  bit_count;

  assign remainder_shifted = {remainder, mix[31]};
  assign remainder_next = (remainder_shifted >= calc_length) ? 6'(remainder_shifted - calc_length) : remainder_shifted[5:0];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      state <= IDLE;
      channel <= 4'd0;
      round <= 3'd0;
      mix <= 32'd0;
      remainder <= 6'd0;
      bit_count <= 5'd0;
    end else if (core_clear) begin
      state <= IDLE;
      channel <= 4'd0;
      round <= 3'd0;
      mix <= 32'd0;
      remainder <= 6'd0;
      bit_count <= 5'd0;
    end else if (calc_start) begin
      state <= READ;
      channel <= 4'd0;
      round <= 3'd0;
    end else begin
      case (state)
        READ: begin
          if (engine_read) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          state <= MIX;
        end
        MIX: begin
          if (round == 3'd0) begin
            mix <= read_data ^ calc_frame;
          end else begin
            mix <= {mixed[23:0], mixed[31:24]};
          end
          round <= round + 3'd1;
          if (round == 3'd4) begin
            state <= DIVIDE;
            remainder <= 6'd0;
            bit_count <= 5'd0;
          end else begin
            state <= READ;
          end
        end
        DIVIDE: begin
          remainder <= remainder_next;
          mix <= {mix[30:0], 1'b0};
          bit_count <= bit_count + 5'd1;
          if (bit_count == 5'd31) begin
            state <= STORE;
          end
        end
        STORE: begin
          round <= 3'd0;
          channel <= channel + 4'd1;
          if (channel == 4'd15) begin
            state <= IDLE;
          end else begin
            state <= READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign slot_write = (state == STORE) && !calc_start;
  assign slot_channel = channel;
  assign slot_value = remainder;

  // Done follows the last bank write by a cycle, so the time base never copies a half-written bank
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      calc_done <= 1'b0;
    end else if (core_clear) begin
      calc_done <= 1'b0;
    end else begin
      calc_done <= slot_write && (channel == 4'd15);
    end
  end

endmodule
