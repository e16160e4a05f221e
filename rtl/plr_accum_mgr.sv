// Accumulation manager. The three 256 x 48 SRAMs act as one 256 x 144 memory at
// address {buf, ch, idx}, with IE and QE in SRAM 0, IP and QP in SRAM 1, IL and QL
// in SRAM 2. The lowest pending dump is copied into a write buffer and written in
// the next cycle that the loop processor does not read, since a read takes the
// SRAMs in the cycle it arrives. Every entry has a valid bit in flip-flops.
module plr_accum_mgr
  import plr_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_rst_n,
  input  logic                               core_clear,
  input  logic                               test_enable,

  input  logic [CHANNELS-1:0]                dump_pending,
  input  logic [CHANNELS-1:0][DUMP_BITS-1:0] dump_data,
  input  logic [CHANNELS-1:0][3:0]           dump_tag,
  output logic [CHANNELS-1:0]                dump_ack,
  input  logic [CHANNELS-1:0]                start,

  input  logic                               rd_req,
  input  logic [7:0]                         rd_addr,
  output logic                               rd_valid,
  output logic [DUMP_BITS-1:0]               rd_data,
  output logic                               rd_entry_valid,

  output logic                               epoch_done,
  output logic [3:0]                         epoch_ch,
  output logic                               epoch_buf
);

  localparam int SLICE_BITS = DUMP_BITS / 3;

  // Write buffer
  logic                 wbuf_valid;
  logic [7:0]           wbuf_addr;
  logic [DUMP_BITS-1:0] wbuf_data;
  logic [3:0]           wbuf_ch;
  logic                 wr_go;
  logic                 wr_drop;
  logic                 wbuf_free;

  assign wbuf_ch = wbuf_addr[6:3];
  assign wr_go = wbuf_valid && !rd_req && !start[wbuf_ch];
  assign wr_drop = wbuf_valid && start[wbuf_ch];
  assign wbuf_free = !wbuf_valid || wr_go || wr_drop;

  // Dump age
  // Lane position j writes its dump j cycles after position 0, so a dump waits 3 - j cycles
  // before it can be picked. The dumps of one sample then become candidates together and the
  // lowest channel goes first, whatever its lane position.
  logic [CHANNELS-1:0][1:0] dump_age;
  logic [CHANNELS-1:0]      dump_aged;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      dump_age <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!dump_pending[c] || dump_ack[c]) begin
          dump_age[c] <= '0;
        end else if (dump_age[c] != 2'd3) begin
          dump_age[c] <= dump_age[c] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      dump_aged[c] = dump_age[c] >= 2'(3 - (c % CHANNELS_PER_LANE));
    end
  end

  // Lowest pending channel
  // A channel acked in the last cycle still shows dump_pending for one cycle, so it is masked.
  logic [CHANNELS-1:0]  candidates;
  logic [CHANNELS-1:0]  pick;
  logic                 load;
  logic [3:0]           pick_ch;
  logic [3:0]           pick_tag;
  logic [DUMP_BITS-1:0] pick_data;

  assign candidates = dump_pending & dump_aged & ~dump_ack & ~start;
  assign pick = candidates & (~candidates + 1'b1);
  assign load = (|candidates) && wbuf_free && !core_clear;

  always_comb begin
    pick_ch = '0;
    pick_tag = '0;
    pick_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      pick_ch = pick_ch | ({4{pick[c]}} & 4'(c));
      pick_tag = pick_tag | ({4{pick[c]}} & dump_tag[c]);
      pick_data = pick_data | ({DUMP_BITS{pick[c]}} & dump_data[c]);
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      wbuf_valid <= 1'b0;
      dump_ack <= '0;
    end else if (core_clear) begin
      wbuf_valid <= 1'b0;
      dump_ack <= '0;
    end else begin
      wbuf_valid <= load || (wbuf_valid && !wr_go && !wr_drop);
      dump_ack <= load ? pick : '0;
    end
  end

  logic wbuf_gclk;

  plr_clock_gate u_gate_wbuf (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gclk(wbuf_gclk)
  );

  always_ff @(posedge wbuf_gclk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      wbuf_addr <= '0;
      wbuf_data <= '0;
    end else begin
      wbuf_addr <= {pick_tag[3], pick_ch, pick_tag[2:0]};
      wbuf_data <= pick_data;
    end
  end

  // SRAM port
  logic                  mem_en;
  logic [7:0]            mem_addr;
  logic [SLICE_BITS-1:0] dout0;
  logic [SLICE_BITS-1:0] dout1;
  logic [SLICE_BITS-1:0] dout2;

  assign mem_en = rd_req || wr_go;
  assign mem_addr = rd_req ? rd_addr : wbuf_addr;

  plr_sram_256x48 u_sram0 (
    .clk(clk),
    .en(mem_en),
    .we(wr_go),
    .re(rd_req),
    .addr(mem_addr),
    .din(wbuf_data[3*SLICE_BITS-1:2*SLICE_BITS]),
    .dout(dout0)
  );

  plr_sram_256x48 u_sram1 (
    .clk(clk),
    .en(mem_en),
    .we(wr_go),
    .re(rd_req),
    .addr(mem_addr),
    .din(wbuf_data[2*SLICE_BITS-1:SLICE_BITS]),
    .dout(dout1)
  );

  plr_sram_256x48 u_sram2 (
    .clk(clk),
    .en(mem_en),
    .we(wr_go),
    .re(rd_req),
    .addr(mem_addr),
    .din(wbuf_data[SLICE_BITS-1:0]),
    .dout(dout2)
  );

  // Entry valid bits
  logic [255:0] entry_valid;
  logic         valid_enable;
  logic         valid_gclk;

  assign valid_enable = wr_go || rd_req || (|start) || core_clear;

  plr_clock_gate u_gate_valid (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(test_enable),
    .gclk(valid_gclk)
  );

  always_ff @(posedge valid_gclk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (core_clear || start[i[6:3]]) begin
          entry_valid[i] <= 1'b0;
        end else if (rd_req && rd_addr == 8'(i)) begin
          entry_valid[i] <= 1'b0;
        end else if (wr_go && wbuf_addr == 8'(i)) begin
          entry_valid[i] <= 1'b1;
        end
      end
    end
  end

  // Read pipeline
  logic read_pending;
  logic entry_valid_pending;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      read_pending <= 1'b0;
      rd_valid <= 1'b0;
      entry_valid_pending <= 1'b0;
      rd_entry_valid <= 1'b0;
    end else if (core_clear) begin
      read_pending <= 1'b0;
      rd_valid <= 1'b0;
      entry_valid_pending <= 1'b0;
      rd_entry_valid <= 1'b0;
    end else begin
      read_pending <= rd_req;
      rd_valid <= read_pending;
      entry_valid_pending <= entry_valid[rd_addr];
      rd_entry_valid <= entry_valid_pending;
    end
  end

  // SRAM output capture
  // Clock-to-output of the macros takes most of the period, so nothing sits
  // between the outputs and these registers. Their clock runs only when a read
  // has just been made.
  logic capture_gclk;

  plr_clock_gate u_gate_capture (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_enable),
    .gclk(capture_gclk)
  );

  always_ff @(posedge capture_gclk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= {dout0, dout1, dout2};
    end
  end

  // Epoch done
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      epoch_done <= 1'b0;
      epoch_ch <= '0;
      epoch_buf <= 1'b0;
    end else if (core_clear) begin
      epoch_done <= 1'b0;
      epoch_ch <= '0;
      epoch_buf <= 1'b0;
    end else begin
      epoch_done <= wr_go && (wbuf_addr[2:0] == 3'd7);
      if (wr_go) begin
        epoch_ch <= wbuf_ch;
        epoch_buf <= wbuf_addr[7];
      end
    end
  end

endmodule
