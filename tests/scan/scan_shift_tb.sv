`timescale 1ns/1ps
// Scan shift through every chain of the placed netlist
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  plr_chip u_chip (
    .clk(clk),
    .rst_n(1'b1),
    .smp_clk(1'b0),
    .smp_i(6'd0),
    .smp_q(6'd0),
    .agc_gain(),
    .epoch(),
    .spi_sck(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(),
    .irq(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stimulus
  // Each chain gets a walking one in a field of zeros, then its own
  // pseudo-random sequence, so that a chain read out at another chain's
  // output shows as a mismatch.
  int cycles;
  int walk;
  string trace;
  int file;
  logic [30:0] lfsr [CHAINS];
  logic [CHAINS-1:0] observed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan: +cycles missing");
    if (!$value$plusargs("walk=%d", walk)) $fatal(1, "scan: +walk missing");
    if (!$value$plusargs("trace=%s", trace)) $fatal(1, "scan: +trace missing");
    file = $fopen(trace, "w");
    if (file == 0) $fatal(1, "scan: cannot write %s", trace);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;
    end

    // Bits are applied after each falling edge and taken at the next rising
    // edge, and scan_out is read just before the new bits go in.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      observed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t < walk) begin
          scan_in[chain] = (t == 0);
        end else begin
          scan_in[chain] = lfsr[chain][30];
          lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        end
      end
      $fdisplay(file, "%b %b", scan_in, observed);
    end
    $fclose(file);
    $finish;
  end

endmodule
