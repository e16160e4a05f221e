// Clock roots and resets.
// The sample and SPI clock roots switch to the core clock in test mode so
// that every chain shifts on one clock. The SPI domain has no free-running
// clock, so it is released by a core-clock flag (spi_en) that is set once
// spi_cs_n has been seen high after rst_n, and a release in mid-frame waits
// for the next frame.
module plr_clk_rst (
  input  logic clk,
  input  logic smp_clk,
  input  logic spi_sck,
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic core_reset_bit,
  input  logic sample_reset_bit,
  output logic clk_rst_n,
  output logic smp_rst_n,
  output logic smp_clk_g,
  output logic spi_sck_g,
  output logic spi_rst_n,
  output logic spi_frame_rst_n,
  output logic core_clear,
  output logic sample_clear
);

  // Clock roots
  plr_clock_mux u_smp_clk_mux (
    .clk0(smp_clk),
    .clk1(clk),
    .sel(test_mode),
    .clk_out(smp_clk_g)
  );

  plr_clock_mux u_spi_clk_mux (
    .clk0(spi_sck),
    .clk1(clk),
    .sel(test_mode),
    .clk_out(spi_sck_g)
  );

  // Pin reset per domain
  plr_reset_sync u_clk_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(clk_rst_n)
  );

  plr_reset_sync u_smp_reset (
    .clk(smp_clk_g),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(smp_rst_n)
  );

  // SPI release
  logic cs_high;
  logic spi_en;
  logic spi_fresh;
  logic spi_run;
  logic spi_frame;

  plr_sync #(.WIDTH(1)) u_cs_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(spi_cs_n),
    .q(cs_high)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      spi_en <= 1'b0;
    end else if (cs_high) begin
      spi_en <= 1'b1;
    end
  end

  // Both SPI resets are released for the first clk cycle after rst_n and
  // then fall again. SCK is stopped during reset, so this falling edge is
  // what resets the SPI domain in a simulation that starts from a random
  // state. The hardware reset is level-sensitive and needs no pulse.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      spi_fresh <= 1'b1;
    end else begin
      spi_fresh <= 1'b0;
    end
  end

  assign spi_run = clk_rst_n & (spi_fresh | spi_en);
  assign spi_frame = clk_rst_n & (spi_fresh | (spi_en & ~spi_cs_n));
  assign spi_rst_n = test_mode ? rst_n : spi_run;
  assign spi_frame_rst_n = test_mode ? rst_n : spi_frame;

  // Control register resets
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      core_clear <= 1'b1;
      sample_clear <= 1'b0;
    end else begin
      core_clear <= core_reset_bit & ~test_mode;
      sample_clear <= sample_reset_bit & ~test_mode;
    end
  end

endmodule
