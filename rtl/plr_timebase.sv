// Time base: sample, slot, frame and epoch counters, settings shadows and the per-channel strobes
// for the lanes. Settings are taken at the first sample of each frame that is followed by an epoch
// start and applied together at that epoch start, while the scheduler fills the second bank of
// burst slots for the next frame. Counters hold the position of the next sample, so the slot match
// of every channel is registered before that sample arrives and the strobes to the lanes leave
// registers in the cycle after the tick.
module plr_timebase (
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

  output logic        settings_taken,
  output logic [15:0] ch_start_taken,
  output logic        corr_taken,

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
  output logic [15:0] start,

  output logic        calc_start,
  output logic [31:0] calc_frame,
  output logic [6:0]  calc_length,
  input  logic        calc_done,
  input  logic        slot_write,
  input  logic [3:0]  slot_channel,
  input  logic [5:0]  slot_value
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ARM,
    RUN
  } state_t;

  state_t state;

  // Written settings as they act
  logic [15:0] slot_len_written;
  logic [6:0]  frame_len_clamped;
  logic [6:0]  frame_len_written;

  assign slot_len_written = (slot_len[15:10] == 6'd0) ? 16'd1024 : slot_len;

  always_comb begin
    frame_len_clamped = frame_len;
    if (frame_len < 7'd8) begin
      frame_len_clamped = 7'd8;
    end
    if (frame_len > 7'd64) begin
      frame_len_clamped = 7'd64;
    end
    frame_len_written = frame_len_clamped;
    if (all_slot) begin
      frame_len_written[2:0] = 3'd0;
    end
  end

  // Active and taken settings
  logic [15:0] active_slot_len;
  logic [5:0]  active_frame_last;
  logic        active_all_slot;
  logic [15:0] active_enable;
  logic [15:0] active_ungated;

  logic [15:0] taken_slot_len;
  logic [5:0]  taken_frame_last;
  logic        taken_all_slot;
  logic [15:0] taken_enable;
  logic [15:0] taken_ungated;
  logic [15:0] taken_start;

  // Position of the next sample
  logic [16:0] sample_count;
  logic [16:0] slot_last;
  logic [5:0]  slot_count;
  logic [2:0]  dump_index;
  logic        epoch_buffer;
  logic [31:0] frame_num;
  logic [31:0] next_frame;
  logic [6:0]  next_length;
  logic        latch_frame;
  logic        epoch_first;
  logic [15:0] start_mask;

  // Burst slot banks
  logic [5:0]  bank_current [16];
  logic [5:0]  bank_next [16];
  logic [15:0] slot_match;

  // Sample decode
  logic        tick_run;
  logic        frame_first;
  logic        slot_end;
  logic        last_slot;
  logic        frame_end;
  logic        take_start;
  logic        take_frame;
  logic        take_corr;
  logic        apply_settings;
  logic        epoch_wrap;
  logic        epoch_next;
  logic [16:0] corr_extended;
  logic [16:0] next_slot_last;

  assign tick_run = (state == RUN) && tick;
  assign frame_first = (sample_count == 17'd0) && (slot_count == 6'd0);
  assign slot_end = sample_count >= slot_last;
  assign last_slot = slot_count >= active_frame_last;
  assign frame_end = slot_end && last_slot;

  assign take_start = (state == IDLE) && !core_clear;
  assign take_frame = tick_run && frame_first && (active_all_slot || (dump_index == 3'd7));
  assign take_corr = tick_run && (sample_count == 17'd0) && last_slot && sample_corr_pend;

  assign apply_settings = frame_end && latch_frame;
  assign epoch_wrap = slot_end && (dump_index == 3'd7) && (active_all_slot || last_slot);
  assign epoch_next = apply_settings || epoch_wrap;

  assign corr_extended = {{7{sample_corr[9]}}, sample_corr};

  always_comb begin
    next_slot_last = {1'b0, active_slot_len} - 17'd1;
    if (apply_settings) begin
      next_slot_last = {1'b0, taken_slot_len} - 17'd1;
    end
  end

  // Take strobes to the register file
  assign settings_taken = take_start || take_frame;
  assign ch_start_taken = settings_taken ? (ch_start_pend & ch_enable) : 16'd0;
  assign corr_taken = take_corr;

  // Sequencing
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      state <= IDLE;
      running <= 1'b0;
    end else if (core_clear) begin
      state <= IDLE;
      running <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (calc_done) begin
            state <= ARM;
          end
        end
        ARM: begin
          state <= RUN;
          running <= 1'b1;
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // Settings
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      active_slot_len <= 16'd1024;
      active_frame_last <= 6'd7;
      active_all_slot <= 1'b0;
      active_enable <= 16'd0;
      active_ungated <= 16'd0;
      taken_slot_len <= 16'd1024;
      taken_frame_last <= 6'd7;
      taken_all_slot <= 1'b0;
      taken_enable <= 16'd0;
      taken_ungated <= 16'd0;
      taken_start <= 16'd0;
    end else if (core_clear) begin
      active_slot_len <= 16'd1024;
      active_frame_last <= 6'd7;
      active_all_slot <= 1'b0;
      active_enable <= 16'd0;
      active_ungated <= 16'd0;
      taken_slot_len <= 16'd1024;
      taken_frame_last <= 6'd7;
      taken_all_slot <= 1'b0;
      taken_enable <= 16'd0;
      taken_ungated <= 16'd0;
      taken_start <= 16'd0;
    end else if (take_start) begin
      active_slot_len <= slot_len_written;
      active_frame_last <= 6'(frame_len_written - 7'd1);
      active_all_slot <= all_slot;
      active_enable <= ch_enable;
      active_ungated <= ch_ungated;
    end else begin
      if (take_frame) begin
        taken_slot_len <= slot_len_written;
        taken_frame_last <= 6'(frame_len_written - 7'd1);
        taken_all_slot <= all_slot;
        taken_enable <= ch_enable;
        taken_ungated <= ch_ungated;
        taken_start <= ch_start_pend & ch_enable;
      end
      if (tick_run && apply_settings) begin
        active_slot_len <= taken_slot_len;
        active_frame_last <= taken_frame_last;
        active_all_slot <= taken_all_slot;
        active_enable <= taken_enable;
        active_ungated <= taken_ungated;
      end
    end
  end

  // Next frame for the scheduler
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      next_frame <= 32'd0;
      next_length <= 7'd8;
      calc_start <= 1'b0;
      latch_frame <= 1'b0;
    end else if (core_clear) begin
      next_frame <= 32'd0;
      next_length <= 7'd8;
      calc_start <= 1'b0;
      latch_frame <= 1'b0;
    end else begin
      calc_start <= 1'b0;
      if (take_start) begin
        next_frame <= frame_num_val;
        next_length <= frame_len_written;
        calc_start <= 1'b1;
      end else if (tick_run && frame_first) begin
        latch_frame <= take_frame;
        calc_start <= 1'b1;
        if (take_frame) begin
          next_length <= frame_len_written;
        end else begin
          next_length <= 7'({1'b0, active_frame_last} + 7'd1);
        end
        if (take_frame && frame_num_pend) begin
          next_frame <= frame_num_val;
        end else begin
          next_frame <= frame_num + 32'd1;
        end
      end
    end
  end

  assign calc_frame = next_frame;
  assign calc_length = next_length;

  // Sample position
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sample_count <= 17'd0;
      slot_last <= 17'd1023;
      slot_count <= 6'd0;
      dump_index <= 3'd0;
      epoch_buffer <= 1'b0;
      frame_num <= 32'd0;
      epoch_first <= 1'b0;
      start_mask <= 16'd0;
    end else if (core_clear) begin
      sample_count <= 17'd0;
      slot_last <= 17'd1023;
      slot_count <= 6'd0;
      dump_index <= 3'd0;
      epoch_buffer <= 1'b0;
      frame_num <= 32'd0;
      epoch_first <= 1'b0;
      start_mask <= 16'd0;
    end else if ((state == WAIT) && calc_done) begin
      sample_count <= 17'd0;
      slot_last <= {1'b0, active_slot_len} - 17'd1;
      slot_count <= 6'd0;
      dump_index <= 3'd0;
      epoch_buffer <= 1'b0;
      frame_num <= next_frame;
      epoch_first <= 1'b1;
      start_mask <= active_enable;
    end else if (tick_run) begin
      epoch_first <= 1'b0;
      start_mask <= 16'd0;

      if (take_corr) begin
        slot_last <= slot_last + corr_extended;
      end

      if (slot_end) begin
        sample_count <= 17'd0;
        slot_last <= next_slot_last;
        if (last_slot) begin
          slot_count <= 6'd0;
          frame_num <= next_frame;
        end else begin
          slot_count <= slot_count + 6'd1;
        end
      end else begin
        sample_count <= sample_count + 17'd1;
      end

      if (epoch_next) begin
        dump_index <= 3'd0;
        epoch_buffer <= !epoch_buffer;
        epoch_first <= 1'b1;
        if (apply_settings) begin
          start_mask <= taken_start;
        end
      end else if (slot_end && (active_all_slot || last_slot)) begin
        dump_index <= dump_index + 3'd1;
      end
    end
  end

  assign frame_num_now = frame_num;

  // Burst slot banks
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      for (int c = 0; c < 16; c++) begin
        bank_next[c] <= 6'd0;
        bank_current[c] <= 6'd0;
      end
    end else if (core_clear) begin
      for (int c = 0; c < 16; c++) begin
        bank_next[c] <= 6'd0;
        bank_current[c] <= 6'd0;
      end
    end else begin
      if (slot_write) begin
        bank_next[slot_channel] <= slot_value;
      end
      if (((state == WAIT) && calc_done) || (tick_run && frame_end)) begin
        for (int c = 0; c < 16; c++) begin
          bank_current[c] <= bank_next[c];
        end
      end
    end
  end

  // Slot match one sample ahead
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      slot_match <= 16'd0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        slot_match[c] <= slot_count == bank_current[c];
      end
    end
  end

  // Strobes to the lanes
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      smp_valid <= 1'b0;
      smp_i <= 6'd0;
      smp_q <= 6'd0;
      gate <= 16'd0;
      dump <= 16'd0;
      meas <= 16'd0;
      start <= 16'd0;
      dump_tag <= 4'd0;
      epoch_start <= 1'b0;
    end else if (core_clear) begin
      smp_valid <= 1'b0;
      smp_i <= 6'd0;
      smp_q <= 6'd0;
      gate <= 16'd0;
      dump <= 16'd0;
      meas <= 16'd0;
      start <= 16'd0;
      dump_tag <= 4'd0;
      epoch_start <= 1'b0;
    end else begin
      smp_valid <= tick_run;
      epoch_start <= tick_run && epoch_first;
      if (tick_run) begin
        smp_i <= tick_i;
        smp_q <= tick_q;
        gate <= active_enable & {16{tick_live}} & (active_ungated | slot_match);
        dump <= active_enable & {16{slot_end}} & ({16{active_all_slot}} | slot_match);
        meas <= active_enable & {16{slot_end && (dump_index == 3'd7)}} & ({16{active_all_slot}} | slot_match);
        start <= epoch_first ? start_mask : 16'd0;
        dump_tag <= {epoch_buffer, dump_index};
      end
    end
  end

endmodule
