// Measurement FIFO: two-port SRAM written on clk and read on the SPI clock.
// Pointers cross in Gray code through two-flop synchronizers each way. The
// read side fetches a word one SCK edge before the SPI shifter loads it and
// advances only when the previous word has been sent in full. A core reset
// stops writes, and the read side flushes by taking the write pointer on
// every SCK edge that sees the synchronized core reset.
module plr_meas_fifo (
  // Write side, clk
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        core_clear,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic [8:0]  level,
  output logic        free4,
  // Read side, SPI clock
  input  logic        spi_sck_g,
  input  logic        spi_rst_n,
  input  logic        rd_fetch,
  input  logic        rd_skip,
  input  logic        rd_advance,
  output logic [31:0] rd_data,
  output logic        rd_valid
);

  logic [8:0] wr_bin;
  logic [8:0] wr_gray;
  logic [8:0] rd_bin;
  logic [8:0] rd_gray;
  logic [8:0] fetch_bin;

  // Write pointer and level
  logic [8:0] rd_gray_clk;
  logic [8:0] rd_bin_clk;
  logic [8:0] rd_bin_clk_q;
  logic       full;
  logic       wr_ok;
  logic [8:0] wr_bin_next;
  logic [8:0] level_next;

  plr_sync #(.WIDTH(9)) u_rd_ptr_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(rd_gray),
    .q(rd_gray_clk)
  );

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      rd_bin_clk[b] = ^(rd_gray_clk >> b);
    end
  end

  assign wr_ok = wr_en & ~core_clear & ~full;
  assign wr_bin_next = wr_bin + {8'd0, wr_ok};
  assign level_next = wr_bin_next - rd_bin_clk_q;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      wr_bin <= 9'd0;
      wr_gray <= 9'd0;
      rd_bin_clk_q <= 9'd0;
      level <= 9'd0;
      full <= 1'b0;
      free4 <= 1'b1;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      rd_bin_clk_q <= rd_bin_clk;
      level <= level_next;
      full <= level_next[8];
      free4 <= (level_next <= 9'd252);
    end
  end

  // Storage
  plr_sram_2p_256x32 u_sram (
    .wr_clk(clk),
    .wr_en(wr_ok),
    .wr_addr(wr_bin[7:0]),
    .wr_data(wr_data),
    .rd_clk(spi_sck_g),
    .rd_en(rd_fetch),
    .rd_addr(fetch_bin[7:0]),
    .rd_data(rd_data)
  );

  // Read pointer, SPI clock
  logic [8:0] wr_gray_spi;
  logic [8:0] wr_bin_spi;
  logic       clear_spi;
  logic [8:0] rd_bin_next;

  plr_sync #(.WIDTH(9)) u_wr_ptr_sync (
    .clk(spi_sck_g),
    .rst_n(spi_rst_n),
    .d(wr_gray),
    .q(wr_gray_spi)
  );

  plr_sync #(.WIDTH(1)) u_clear_sync (
    .clk(spi_sck_g),
    .rst_n(spi_rst_n),
    .d(core_clear),
    .q(clear_spi)
  );

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      wr_bin_spi[b] = ^(wr_gray_spi >> b);
    end
  end

  assign fetch_bin = rd_bin + {8'd0, rd_skip};

  // Never step past the write pointer, even when a flush lands mid-word
  always_comb begin
    if (clear_spi) begin
      rd_bin_next = wr_bin_spi;
    end else if (rd_advance && (rd_bin != wr_bin_spi)) begin
      rd_bin_next = rd_bin + 9'd1;
    end else begin
      rd_bin_next = rd_bin;
    end
  end

  always_ff @(posedge spi_sck_g or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      rd_bin <= 9'd0;
      rd_gray <= 9'd0;
      rd_valid <= 1'b0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      if (rd_fetch) begin
        rd_valid <= ~clear_spi & (fetch_bin != wr_bin_spi) & (rd_bin != wr_bin_spi || !rd_skip);
      end
    end
  end

endmodule
