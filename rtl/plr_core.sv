// Chip core, every unit inside the pad ring
module plr_core
  import plr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_clk,
  input  logic [5:0] smp_i,
  input  logic [5:0] smp_q,
  output logic [5:0] agc_gain,
  output logic       epoch,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Clocks and resets
  logic clk_rst_n;
  logic smp_rst_n;
  logic smp_clk_g;
  logic spi_sck_g;
  logic spi_rst_n;
  logic spi_frame_rst_n;
  logic core_clear;
  logic sample_clear;
  logic core_reset_bit;
  logic sample_reset_bit;

  plr_clk_rst u_clk_rst (
    .clk(clk),
    .smp_clk(smp_clk),
    .spi_sck(spi_sck),
    .rst_n(rst_n),
    .spi_cs_n(spi_cs_n),
    .test_mode(test_mode),
    .core_reset_bit(core_reset_bit),
    .sample_reset_bit(sample_reset_bit),
    .clk_rst_n(clk_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_clk_g(smp_clk_g),
    .spi_sck_g(spi_sck_g),
    .spi_rst_n(spi_rst_n),
    .spi_frame_rst_n(spi_frame_rst_n),
    .core_clear(core_clear),
    .sample_clear(sample_clear)
  );

  // Register settings
  logic                      all_slot;
  logic [15:0]               slot_len;
  logic [6:0]                frame_len;
  logic [CHANNELS-1:0]       ch_enable;
  logic [CHANNELS-1:0]       ch_ungated;
  logic [CHANNELS-1:0]       ch_start_pend;
  logic [31:0]               frame_num_val;
  logic                      frame_num_pend;
  logic [9:0]                sample_corr;
  logic                      sample_corr_pend;
  logic                      settings_taken;
  logic [CHANNELS-1:0]       ch_start_taken;
  logic                      corr_taken;
  logic [CHANNELS-1:0][31:0] carr_init;
  logic [CHANNELS-1:0][31:0] code_init;
  logic [CHANNELS-1:0][9:0]  code_seed;
  logic [31:0]               loop_gain;
  logic [7:0]                decim;
  logic [5:0]                agc_manual;
  logic                      agc_auto;
  logic [7:0]                agc_high;
  logic [7:0]                agc_low;
  logic [5:0]                agc_gain_now;
  logic                      hop_req;
  logic                      hop_we;
  logic [7:0]                hop_addr;
  logic [31:0]               hop_wdata;
  logic                      hop_ack;
  logic [31:0]               hop_rdata;
  logic                      loop_lat_clear;
  logic [15:0]               loop_lat_max;

  // Sample path
  logic       tick;
  logic [5:0] tick_i;
  logic [5:0] tick_q;
  logic       tick_live;
  logic       sample_dropped;
  logic       perf_busy;
  logic       running;
  logic [31:0] frame_num_now;
  logic       epoch_start;

  plr_sample_if u_sample_if (
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .smp_clk_g(smp_clk_g),
    .smp_rst_n(smp_rst_n),
    .test_mode(test_mode),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .core_clear(core_clear),
    .sample_clear(sample_clear),
    .running(running),
    .agc_manual(agc_manual),
    .agc_auto(agc_auto),
    .agc_high(agc_high),
    .agc_low(agc_low),
    .epoch_start(epoch_start),
    .tick(tick),
    .tick_i(tick_i),
    .tick_q(tick_q),
    .tick_live(tick_live),
    .sample_dropped(sample_dropped),
    .perf_busy(perf_busy),
    .agc_gain_now(agc_gain_now),
    .agc_gain(agc_gain),
    .epoch(epoch)
  );

  // SPI and measurement FIFO
  logic        req_toggle;
  logic        req_write;
  logic        req_next;
  logic        req_step;
  logic [6:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] rdata;
  logic        fifo_fetch;
  logic        fifo_skip;
  logic        fifo_advance;
  logic [31:0] fifo_data;
  logic        fifo_valid;
  logic [8:0]  fifo_level;
  logic        rec_free4;
  logic        rec_wr;
  logic [31:0] rec_data;
  logic        rec_dropped;

  plr_spi u_spi (
    .spi_sck_g(spi_sck_g),
    .spi_rst_n(spi_rst_n),
    .spi_frame_rst_n(spi_frame_rst_n),
    .test_mode(test_mode),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_next(req_next),
    .req_step(req_step),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .rdata(rdata),
    .fifo_fetch(fifo_fetch),
    .fifo_skip(fifo_skip),
    .fifo_advance(fifo_advance),
    .fifo_data(fifo_data),
    .fifo_valid(fifo_valid)
  );

  plr_meas_fifo u_meas_fifo (
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .core_clear(core_clear),
    .wr_en(rec_wr),
    .wr_data(rec_data),
    .level(fifo_level),
    .free4(rec_free4),
    .spi_sck_g(spi_sck_g),
    .spi_rst_n(spi_rst_n),
    .rd_fetch(fifo_fetch),
    .rd_skip(fifo_skip),
    .rd_advance(fifo_advance),
    .rd_data(fifo_data),
    .rd_valid(fifo_valid)
  );

  // Registers
  logic [LANES-1:0] ch_updated;

  plr_regs u_regs (
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_next(req_next),
    .req_step(req_step),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_toggle(ack_toggle),
    .rdata(rdata),
    .core_reset_bit(core_reset_bit),
    .sample_reset_bit(sample_reset_bit),
    .all_slot(all_slot),
    .slot_len(slot_len),
    .frame_len(frame_len),
    .ch_enable(ch_enable),
    .ch_ungated(ch_ungated),
    .ch_start_pend(ch_start_pend),
    .frame_num_val(frame_num_val),
    .frame_num_pend(frame_num_pend),
    .sample_corr(sample_corr),
    .sample_corr_pend(sample_corr_pend),
    .settings_taken(settings_taken),
    .ch_start_taken(ch_start_taken),
    .corr_taken(corr_taken),
    .carr_init(carr_init),
    .code_init(code_init),
    .code_seed(code_seed),
    .loop_gain(loop_gain),
    .decim(decim),
    .agc_manual(agc_manual),
    .agc_auto(agc_auto),
    .agc_high(agc_high),
    .agc_low(agc_low),
    .agc_gain_now(agc_gain_now),
    .hop_req(hop_req),
    .hop_we(hop_we),
    .hop_addr(hop_addr),
    .hop_wdata(hop_wdata),
    .hop_ack(hop_ack),
    .hop_rdata(hop_rdata),
    .running(running),
    .frame_num_now(frame_num_now),
    .fifo_level(fifo_level),
    .tick(tick),
    .tick_live(tick_live),
    .perf_busy(perf_busy),
    .sample_dropped(sample_dropped),
    .rec_dropped(rec_dropped),
    .ch_updated(ch_updated),
    .loop_lat_max(loop_lat_max),
    .loop_lat_clear(loop_lat_clear),
    .irq(irq)
  );

  // Scheduler and time base
  logic                     lane_smp_valid;
  logic [5:0]               lane_smp_i;
  logic [5:0]               lane_smp_q;
  logic [CHANNELS-1:0]      gate;
  logic [CHANNELS-1:0]      dump;
  logic [3:0]               dump_tag;
  logic [CHANNELS-1:0]      meas;
  logic [CHANNELS-1:0]      start;

  plr_hop_sched u_hop_sched (
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .core_clear(core_clear),
    .tick(tick),
    .tick_i(tick_i),
    .tick_q(tick_q),
    .tick_live(tick_live),
    .slot_len(slot_len),
    .frame_len(frame_len),
    .all_slot(all_slot),
    .ch_enable(ch_enable),
    .ch_ungated(ch_ungated),
    .ch_start_pend(ch_start_pend),
    .frame_num_val(frame_num_val),
    .frame_num_pend(frame_num_pend),
    .sample_corr(sample_corr),
    .sample_corr_pend(sample_corr_pend),
    .hop_req(hop_req),
    .hop_we(hop_we),
    .hop_addr(hop_addr),
    .hop_wdata(hop_wdata),
    .settings_taken(settings_taken),
    .ch_start_taken(ch_start_taken),
    .corr_taken(corr_taken),
    .hop_ack(hop_ack),
    .hop_rdata(hop_rdata),
    .running(running),
    .frame_num_now(frame_num_now),
    .epoch_start(epoch_start),
    .smp_valid(lane_smp_valid),
    .smp_i(lane_smp_i),
    .smp_q(lane_smp_q),
    .gate(gate),
    .dump(dump),
    .dump_tag(dump_tag),
    .meas(meas),
    .start(start)
  );

  // Correlator lanes
  logic                       upd_valid;
  logic [3:0]                 upd_ch;
  logic [31:0]                upd_carr_freq;
  logic [31:0]                upd_code_freq;
  logic [31:0]                upd_carr_step;
  logic [CHANNELS-1:0]        dump_ack;
  logic [CHANNELS-1:0]        dump_pending;
  logic [CHANNELS-1:0][143:0] dump_data;
  logic [CHANNELS-1:0][3:0]   dump_tag_q;
  logic [CHANNELS-1:0]        dump_done;
  logic [CHANNELS-1:0][31:0]  meas_code;
  logic [CHANNELS-1:0][31:0]  meas_carr;
  logic [CHANNELS-1:0]        upd_applied;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0]  lane_carr_init [4];
    logic [31:0]  lane_code_init [4];
    logic [9:0]   lane_code_seed [4];
    logic [143:0] lane_dump_data [4];
    logic [3:0]   lane_dump_tag [4];
    logic [31:0]  lane_meas_code [4];
    logic [31:0]  lane_meas_carr [4];

    for (genvar j = 0; j < CHANNELS_PER_LANE; j++) begin : g_channel
      assign lane_carr_init[j] = carr_init[4*i + j];
      assign lane_code_init[j] = code_init[4*i + j];
      assign lane_code_seed[j] = code_seed[4*i + j];
      assign dump_data[4*i + j] = lane_dump_data[j];
      assign dump_tag_q[4*i + j] = lane_dump_tag[j];
      assign meas_code[4*i + j] = lane_meas_code[j];
      assign meas_carr[4*i + j] = lane_meas_carr[j];
    end

    plr_lane #(
      .LANE_ID(i)
    ) u_lane (
      .clk(clk),
      .clk_rst_n(clk_rst_n),
      .core_clear(core_clear),
      .test_enable(scan_en),
      .smp_valid(lane_smp_valid),
      .smp_i(lane_smp_i),
      .smp_q(lane_smp_q),
      .gate(gate[4*i +: 4]),
      .dump(dump[4*i +: 4]),
      .dump_tag(dump_tag),
      .meas(meas[4*i +: 4]),
      .start(start[4*i +: 4]),
      .carr_init(lane_carr_init),
      .code_init(lane_code_init),
      .code_seed(lane_code_seed),
      .upd_valid(upd_valid),
      .upd_ch(upd_ch),
      .upd_carr_freq(upd_carr_freq),
      .upd_code_freq(upd_code_freq),
      .upd_carr_step(upd_carr_step),
      .dump_ack(dump_ack[4*i +: 4]),
      .dump_pending(dump_pending[4*i +: 4]),
      .dump_data(lane_dump_data),
      .dump_tag_q(lane_dump_tag),
      .dump_done(dump_done[4*i +: 4]),
      .meas_code(lane_meas_code),
      .meas_carr(lane_meas_carr),
      .upd_applied(upd_applied[4*i +: 4]),
      .ch_updated(ch_updated[i])
    );
  end

  // Accumulation manager
  logic         rd_req;
  logic [7:0]   rd_addr;
  logic         epoch_done;
  logic [3:0]   epoch_ch;
  logic         epoch_buf;
  logic         rd_valid;
  logic [143:0] rd_data;
  logic         rd_entry_valid;

  plr_accum_mgr u_accum_mgr (
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .core_clear(core_clear),
    .test_enable(scan_en),
    .dump_pending(dump_pending),
    .dump_data(dump_data),
    .dump_tag(dump_tag_q),
    .start(start),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .dump_ack(dump_ack),
    .epoch_done(epoch_done),
    .epoch_ch(epoch_ch),
    .epoch_buf(epoch_buf),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_entry_valid(rd_entry_valid)
  );

  // Loop processor
  plr_loop u_loop (
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .core_clear(core_clear),
    .test_enable(scan_en),
    .epoch_done(epoch_done),
    .epoch_ch(epoch_ch),
    .epoch_buf(epoch_buf),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_entry_valid(rd_entry_valid),
    .start(start),
    .loop_gain(loop_gain),
    .decim(decim),
    .carr_init(carr_init),
    .code_init(code_init),
    .meas_code(meas_code),
    .meas_carr(meas_carr),
    .rec_free4(rec_free4),
    .dump_done(dump_done),
    .upd_applied(upd_applied),
    .loop_lat_clear(loop_lat_clear),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .upd_valid(upd_valid),
    .upd_ch(upd_ch),
    .upd_carr_freq(upd_carr_freq),
    .upd_code_freq(upd_code_freq),
    .upd_carr_step(upd_carr_step),
    .rec_wr(rec_wr),
    .rec_data(rec_data),
    .rec_dropped(rec_dropped),
    .loop_lat_max(loop_lat_max)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = scan_in & {4{test_mode}};

endmodule
