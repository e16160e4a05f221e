// Loop processor. Channels whose epoch is complete are served one at a time, in
// the order their last dumps reached the accumulation memory. A job reads the
// eight dumps and the channel's loop state, sums the dumps, runs the
// discriminators and loop filters, sends the new words to the lanes, then writes
// the loop state and the measurement record. A channel start cancels the
// channel's queued or running job.
module plr_loop
  import plr_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_rst_n,
  input  logic                         core_clear,
  input  logic                         test_enable,

  // Accumulation memory
  input  logic                         epoch_done,
  input  logic [3:0]                   epoch_ch,
  input  logic                         epoch_buf,
  output logic                         rd_req,
  output logic [7:0]                   rd_addr,
  input  logic                         rd_valid,
  input  logic [DUMP_BITS-1:0]         rd_data,
  input  logic                         rd_entry_valid,

  // Settings
  input  logic [CHANNELS-1:0]          start,
  /* verilator lint_off UNUSEDSIGNAL */
  // LOOP_GAIN bits 28:20 are not defined.
  input  logic [31:0]                  loop_gain,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                   decim,
  input  logic [CHANNELS-1:0][31:0]    carr_init,
  input  logic [CHANNELS-1:0][31:0]    code_init,

  // Lanes
  input  logic [CHANNELS-1:0][31:0]    meas_code,
  input  logic [CHANNELS-1:0][31:0]    meas_carr,
  input  logic [CHANNELS-1:0]          dump_done,
  input  logic [CHANNELS-1:0]          upd_applied,
  output logic                         upd_valid,
  output logic [3:0]                   upd_ch,
  output logic [31:0]                  upd_carr_freq,
  output logic [31:0]                  upd_code_freq,
  output logic [31:0]                  upd_carr_step,

  // Measurement records
  input  logic                         rec_free4,
  output logic                         rec_wr,
  output logic [31:0]                  rec_data,
  output logic                         rec_dropped,

  // PERF_LOOP_LAT
  input  logic                         loop_lat_clear,
  output logic [15:0]                  loop_lat_max
);

  // Ready queue
  logic       busy;
  logic       head_valid;
  logic       head_live;
  logic [3:0] head_ch;
  logic       head_buf;
  logic       epoch_live;
  logic       direct;
  logic       from_queue;
  logic       push;
  logic       pop;
  logic       job_start;

  assign epoch_live = epoch_done && !start[epoch_ch];
  assign direct = epoch_live && !busy && !head_valid;
  assign from_queue = !busy && head_live && !start[head_ch];
  assign push = epoch_live && !direct;
  assign pop = !busy && head_valid;
  assign job_start = direct || from_queue;

  plr_loop_queue u_queue (
    .clk(clk),
    .rst_n(clk_rst_n),
    .core_clear(core_clear),
    .test_enable(test_enable),
    .push(push),
    .push_ch(epoch_ch),
    .push_buf(epoch_buf),
    .pop(pop),
    .cancel(start),
    .head_valid(head_valid),
    .head_live(head_live),
    .head_ch(head_ch),
    .head_buf(head_buf)
  );

  // Job control
  logic [3:0] job_ch;
  logic       job_buf;
  logic       cancel;
  logic       live;
  logic [2:0] read_index;
  logic [2:0] sum_count;
  logic       state_read;
  logic       state_pending;
  logic       state_ready;
  logic       sums_ready;
  logic       update_now;
  logic       tail;
  logic [1:0] word_index;
  logic       record_on;
  logic       state_write;

  assign live = !cancel && !start[job_ch];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      busy <= 1'b0;
      job_ch <= '0;
      job_buf <= 1'b0;
      cancel <= 1'b0;
      rd_req <= 1'b0;
      read_index <= '0;
      sum_count <= '0;
      state_read <= 1'b0;
      state_pending <= 1'b0;
      state_ready <= 1'b0;
      sums_ready <= 1'b0;
      tail <= 1'b0;
      word_index <= '0;
    end else if (core_clear) begin
      busy <= 1'b0;
      job_ch <= '0;
      job_buf <= 1'b0;
      cancel <= 1'b0;
      rd_req <= 1'b0;
      read_index <= '0;
      sum_count <= '0;
      state_read <= 1'b0;
      state_pending <= 1'b0;
      state_ready <= 1'b0;
      sums_ready <= 1'b0;
      tail <= 1'b0;
      word_index <= '0;
    end else begin
      state_read <= job_start;
      state_pending <= state_read;
      state_ready <= state_pending;
      sums_ready <= rd_valid && (sum_count == 3'd7);

      if (job_start) begin
        busy <= 1'b1;
        job_ch <= direct ? epoch_ch : head_ch;
        job_buf <= direct ? epoch_buf : head_buf;
        cancel <= 1'b0;
        rd_req <= 1'b1;
        read_index <= '0;
        sum_count <= '0;
      end else begin
        if (busy && start[job_ch]) begin
          cancel <= 1'b1;
        end
        if (rd_req) begin
          rd_req <= (read_index != 3'd7);
          read_index <= read_index + 3'd1;
        end
        if (rd_valid) begin
          sum_count <= sum_count + 3'd1;
        end
      end

      // Four record slots follow every update, written or not
      if (update_now) begin
        tail <= 1'b1;
        word_index <= '0;
      end else if (tail) begin
        word_index <= word_index + 2'd1;
        if (word_index == 2'd3) begin
          tail <= 1'b0;
          busy <= 1'b0;
        end
      end
    end
  end

  assign rd_addr = {job_buf, job_ch, read_index};

  // Loop state memory
  // Word 0 of each channel holds {integrator, epoch count} in SRAM A and the
  // pending start flag in bit 0 of SRAM B. Words 1 to 3 are not used.
  logic        state_enable;
  logic [5:0]  state_addr;
  logic [63:0] state_din_a;
  logic [63:0] state_din_b;
  logic [63:0] state_dout_a;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only bit 0 of SRAM B carries state.
  logic [63:0] state_dout_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign state_enable = state_read || state_write;
  assign state_addr = {job_ch, 2'b00};

  plr_sram_64x64 u_sram_a (
    .clk(clk),
    .en(state_enable),
    .we(state_write),
    .re(state_read),
    .addr(state_addr),
    .din(state_din_a),
    .dout(state_dout_a)
  );

  plr_sram_64x64 u_sram_b (
    .clk(clk),
    .en(state_enable),
    .we(state_write),
    .re(state_read),
    .addr(state_addr),
    .din(state_din_b),
    .dout(state_dout_b)
  );

  // Loop state capture, straight from the macro outputs
  logic        state_gclk;
  logic [63:0] captured_a;
  logic        captured_first;

  plr_clock_gate u_gate_state (
    .clk(clk),
    .enable(state_pending),
    .test_enable(test_enable),
    .gclk(state_gclk)
  );

  always_ff @(posedge state_gclk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      captured_a <= '0;
      captured_first <= 1'b0;
    end else begin
      captured_a <= state_dout_a;
      captured_first <= state_dout_b[0];
    end
  end

  // Loop state valid bits
  logic [CHANNELS-1:0] state_valid;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      state_valid <= '0;
    end else if (core_clear) begin
      state_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (start[c]) begin
          state_valid[c] <= 1'b0;
        end else if (update_now && live && job_ch == 4'(c)) begin
          state_valid[c] <= 1'b1;
        end
      end
    end
  end

  // Current state of the job's channel
  // The first update after a start takes CARR_INIT as the integrator. The
  // valid bit is sampled once, since the job's own update sets it again.
  logic        job_valid;
  logic [31:0] job_carr_init;
  logic [31:0] job_code_init;
  logic [31:0] job_integrator;
  logic [31:0] job_epoch;
  logic        job_first;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      job_valid <= 1'b0;
    end else if (core_clear) begin
      job_valid <= 1'b0;
    end else if (state_pending) begin
      job_valid <= state_valid[job_ch];
    end
  end

  // Initial values, taken once a job, with the state read
  // The registers cut the 16-to-1 selection of the far setting registers off the
  // filter's adders. The host changes these only ahead of a channel's start.
  always_ff @(posedge state_gclk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      job_carr_init <= '0;
      job_code_init <= '0;
    end else begin
      job_carr_init <= carr_init[job_ch];
      job_code_init <= code_init[job_ch];
    end
  end

  assign job_epoch = job_valid ? captured_a[31:0] : 32'd0;
  assign job_first = job_valid ? captured_first : 1'b1;

  // Integrator and next epoch count, registered once the state is in
  // The capture registers sit beside SRAM A, about 0.5 mm from the filter.
  logic [31:0] next_epoch;
  logic        epoch_gclk;

  plr_clock_gate u_gate_epoch (
    .clk(clk),
    .enable(state_ready),
    .test_enable(test_enable),
    .gclk(epoch_gclk)
  );

  always_ff @(posedge epoch_gclk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      job_integrator <= '0;
      next_epoch <= '0;
    end else begin
      job_integrator <= job_valid ? captured_a[63:32] : job_carr_init;
      next_epoch <= job_epoch + 32'd1;
    end
  end

  // Decimation
  logic report;

  plr_loop_decim u_decim (
    .clk(clk),
    .rst_n(clk_rst_n),
    .core_clear(core_clear),
    .test_enable(test_enable),
    .go(state_ready),
    .epoch_count(job_epoch),
    .decim(decim),
    .report(report)
  );

  // Sums and discriminators
  logic        discrim_done;
  logic [15:0] e_dll;
  logic [15:0] e_pll;
  logic [15:0] prompt_word;

  plr_loop_discrim u_discrim (
    .clk(clk),
    .rst_n(clk_rst_n),
    .core_clear(core_clear),
    .test_enable(test_enable),
    .clear(job_start),
    .accumulate(rd_valid),
    .entry_valid(rd_entry_valid),
    .entry(rd_data),
    .go(sums_ready),
    .done(discrim_done),
    .e_dll(e_dll),
    .e_pll(e_pll),
    .prompt_word(prompt_word)
  );

  // Loop filters
  plr_loop_filter u_filter (
    .clk(clk),
    .rst_n(clk_rst_n),
    .core_clear(core_clear),
    .test_enable(test_enable),
    .go(discrim_done),
    .e_dll(e_dll),
    .e_pll(e_pll),
    .gains({loop_gain[31:29], loop_gain[19:0]}),
    .integrator(job_integrator),
    .carr_init(job_carr_init),
    .code_init(job_code_init),
    .done(update_now),
    .carr_freq(upd_carr_freq),
    .carr_step(upd_carr_step),
    .code_freq(upd_code_freq)
  );

  assign upd_ch = job_ch;

  // Update, record decision and state write
  // A start seen in the cycle that sends the update still cancels it, so that
  // a lane never gets an old update together with the start. A record already
  // started is always finished, so the FIFO never holds part of one.
  logic record_due;
  logic update_send;
  logic drop_send;
  logic first_word;

  assign record_due = update_now && live && report;
  assign first_word = tail && (word_index == 2'd0);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      update_send <= 1'b0;
      drop_send <= 1'b0;
      record_on <= 1'b0;
      state_write <= 1'b0;
    end else if (core_clear) begin
      update_send <= 1'b0;
      drop_send <= 1'b0;
      record_on <= 1'b0;
      state_write <= 1'b0;
    end else begin
      update_send <= update_now && live;
      drop_send <= record_due && !rec_free4;
      state_write <= update_now && live;
      if (update_now) begin
        record_on <= record_due && rec_free4;
      end else if (first_word && start[job_ch]) begin
        record_on <= 1'b0;
      end else if (tail && word_index == 2'd3) begin
        record_on <= 1'b0;
      end
    end
  end

  assign upd_valid = update_send && !start[job_ch];
  assign rec_dropped = drop_send && !start[job_ch];
  assign rec_wr = record_on && !(first_word && start[job_ch]);
  assign state_din_a = {upd_carr_freq, next_epoch};
  assign state_din_b = {63'd0, job_first && !record_on};

  // Record words
  logic [31:0] word0;
  logic        record_enable;
  logic        record_gclk;

  assign word0 = {4'hA, job_first, job_ch, job_epoch[6:0], prompt_word};
  assign record_enable = update_now || tail;

  plr_clock_gate u_gate_record (
    .clk(clk),
    .enable(record_enable),
    .test_enable(test_enable),
    .gclk(record_gclk)
  );

  always_ff @(posedge record_gclk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rec_data <= '0;
    end else if (update_now) begin
      rec_data <= word0;
    end else begin
      case (word_index)
        2'd0: rec_data <= meas_code[job_ch];
        2'd1: rec_data <= meas_carr[job_ch];
        default: rec_data <= {e_dll, e_pll};
      endcase
    end
  end

  // PERF_LOOP_LAT
  plr_loop_latency u_latency (
    .clk(clk),
    .rst_n(clk_rst_n),
    .core_clear(core_clear),
    .dump_done(dump_done),
    .epoch_done(epoch_done),
    .epoch_ch(epoch_ch),
    .loop_idle(!busy && !head_valid),
    .start(start),
    .upd_applied(upd_applied),
    .clear(loop_lat_clear),
    .latency_max(loop_lat_max)
  );

endmodule
