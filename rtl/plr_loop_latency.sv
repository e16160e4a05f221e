// Largest latency from a channel's last dump of an epoch to its loop update.
// One channel is followed at a time, from its dump_done to its upd_applied. It
// only counts if the loop processor was idle with nothing queued when the
// channel's epoch completed. Other channels that dump while one is followed
// are not measured.
module plr_loop_latency
  import plr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_clear,
  input  logic [CHANNELS-1:0] dump_done,
  input  logic                epoch_done,
  input  logic [3:0]          epoch_ch,
  input  logic                loop_idle,
  input  logic [CHANNELS-1:0] start,
  input  logic [CHANNELS-1:0] upd_applied,
  input  logic                clear,
  output logic [15:0]         latency_max
);

  logic        tracking;
  logic        qualified;
  logic [3:0]  channel;
  logic [15:0] count;

  // Lowest channel that dumped
  logic [CHANNELS-1:0] first_dump;
  logic [3:0]          first_ch;

  assign first_dump = dump_done & (~dump_done + 1'b1);

  always_comb begin
    first_ch = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      first_ch = first_ch | ({4{first_dump[c]}} & 4'(c));
    end
  end

  logic ready_now;
  logic applied_now;
  logic give_up;
  logic record;

  assign ready_now = tracking && !qualified && epoch_done && (epoch_ch == channel);
  assign applied_now = tracking && qualified && upd_applied[channel];
  assign give_up = start[channel] || (!qualified && count[8]);
  assign record = applied_now && (count > latency_max);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      qualified <= 1'b0;
      channel <= '0;
      count <= '0;
    end else if (core_clear) begin
      tracking <= 1'b0;
      qualified <= 1'b0;
      channel <= '0;
      count <= '0;
    end else if (!tracking) begin
      tracking <= |dump_done;
      qualified <= 1'b0;
      channel <= first_ch;
      count <= 16'd1;
    end else if (applied_now || give_up || (ready_now && !loop_idle)) begin
      tracking <= 1'b0;
      qualified <= 1'b0;
    end else begin
      if (ready_now) begin
        qualified <= 1'b1;
      end
      if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end
  end

  // Register value, kept through the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (clear) begin
      latency_max <= applied_now ? count : 16'd0;
    end else if (record) begin
      latency_max <= count;
    end
  end

endmodule
