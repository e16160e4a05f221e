// Chip top: pad ring around the core
module plr_chip (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       smp_clk,
  // Bus inputs are read only through inout pad pins, which the linter
  // does not count as reads
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [5:0] smp_i,
  input  wire [5:0] smp_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [5:0] agc_gain,
  output wire       epoch,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       test_mode,
  input  wire       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0] scan_out
);

  // Pad supply pins are joined by global connection and ring abutment in the layout

  // Core side of the signal pads
  wire core_clk;
  wire core_rst_n;
  wire core_smp_clk;
  wire [5:0] core_smp_i;
  wire [5:0] core_smp_q;
  wire [5:0] core_agc_gain;
  wire core_epoch;
  wire core_spi_sck;
  wire core_spi_cs_n;
  wire core_spi_mosi;
  wire core_spi_miso;
  wire core_irq;
  wire core_test_mode;
  wire core_scan_en;
  wire [3:0] core_scan_in;
  wire [3:0] core_scan_out;

  // Pad order per side, counted from the south on the west and east
  // sides and from the west on the south and north sides
  //
  //  slot  west      south      north      east
  //  0     smp_i0     clk        vdd0       vdd0
  //  1     smp_i1     smp_clk    vss0       vss0
  //  2     smp_i2     vdd0       iovdd0     epoch
  //  3     smp_i3     vss0       iovss0     iovdd0
  //  4     smp_i4     agc_gain0  rst_n      iovss0
  //  5     smp_i5     agc_gain1  irq        test_mode
  //  6     smp_q0     iovdd0     iovdd1     scan_en
  //  7     smp_q1     iovss0     iovss1     scan_in0
  //  8     smp_q2     agc_gain2  spi_sck    scan_in1
  //  9     smp_q3     agc_gain3  spi_cs_n   scan_in2
  //  10    smp_q4     iovdd1     spi_mosi   scan_in3
  //  11    smp_q5     iovss1     spi_miso   iovss1
  //  12    vss0       agc_gain4  iovdd2     scan_out0
  //  13    vdd0       agc_gain5  iovss2     scan_out1
  //  14    iovss0     vdd1       vdd1       scan_out2
  //  15    iovdd0     vss1       vss1       scan_out3

  // The pad pin of an input pad is inout, which the linter takes for a
  // driver of the chip input
  /* verilator lint_off ASSIGNIN */

  // West side
  sg13g2_IOPadIn u_pad_w_smp_i0 (
    .pad(smp_i[0]),
    .p2c(core_smp_i[0])
  );

  sg13g2_IOPadIn u_pad_w_smp_i1 (
    .pad(smp_i[1]),
    .p2c(core_smp_i[1])
  );

  sg13g2_IOPadIn u_pad_w_smp_i2 (
    .pad(smp_i[2]),
    .p2c(core_smp_i[2])
  );

  sg13g2_IOPadIn u_pad_w_smp_i3 (
    .pad(smp_i[3]),
    .p2c(core_smp_i[3])
  );

  sg13g2_IOPadIn u_pad_w_smp_i4 (
    .pad(smp_i[4]),
    .p2c(core_smp_i[4])
  );

  sg13g2_IOPadIn u_pad_w_smp_i5 (
    .pad(smp_i[5]),
    .p2c(core_smp_i[5])
  );

  sg13g2_IOPadIn u_pad_w_smp_q0 (
    .pad(smp_q[0]),
    .p2c(core_smp_q[0])
  );

  sg13g2_IOPadIn u_pad_w_smp_q1 (
    .pad(smp_q[1]),
    .p2c(core_smp_q[1])
  );

  sg13g2_IOPadIn u_pad_w_smp_q2 (
    .pad(smp_q[2]),
    .p2c(core_smp_q[2])
  );

  sg13g2_IOPadIn u_pad_w_smp_q3 (
    .pad(smp_q[3]),
    .p2c(core_smp_q[3])
  );

  sg13g2_IOPadIn u_pad_w_smp_q4 (
    .pad(smp_q[4]),
    .p2c(core_smp_q[4])
  );

  sg13g2_IOPadIn u_pad_w_smp_q5 (
    .pad(smp_q[5]),
    .p2c(core_smp_q[5])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_w_vss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_w_vdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_w_iovss0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_w_iovdd0 ();

  // South side
  sg13g2_IOPadIn u_pad_s_clk (
    .pad(clk),
    .p2c(core_clk)
  );

  sg13g2_IOPadIn u_pad_s_smp_clk (
    .pad(smp_clk),
    .p2c(core_smp_clk)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_s_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_s_vss0 ();

  sg13g2_IOPadOut16mA u_pad_s_agc_gain0 (
    .pad(agc_gain[0]),
    .c2p(core_agc_gain[0])
  );

  sg13g2_IOPadOut16mA u_pad_s_agc_gain1 (
    .pad(agc_gain[1]),
    .c2p(core_agc_gain[1])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_s_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_s_iovss0 ();

  sg13g2_IOPadOut16mA u_pad_s_agc_gain2 (
    .pad(agc_gain[2]),
    .c2p(core_agc_gain[2])
  );

  sg13g2_IOPadOut16mA u_pad_s_agc_gain3 (
    .pad(agc_gain[3]),
    .c2p(core_agc_gain[3])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_s_iovdd1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_s_iovss1 ();

  sg13g2_IOPadOut16mA u_pad_s_agc_gain4 (
    .pad(agc_gain[4]),
    .c2p(core_agc_gain[4])
  );

  sg13g2_IOPadOut16mA u_pad_s_agc_gain5 (
    .pad(agc_gain[5]),
    .c2p(core_agc_gain[5])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_s_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_s_vss1 ();

  // North side
  (* keep *)
  sg13g2_IOPadVdd u_pad_n_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_n_vss0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_n_iovss0 ();

  sg13g2_IOPadIn u_pad_n_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  sg13g2_IOPadOut16mA u_pad_n_irq (
    .pad(irq),
    .c2p(core_irq)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n_iovdd1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_n_iovss1 ();

  sg13g2_IOPadIn u_pad_n_spi_sck (
    .pad(spi_sck),
    .p2c(core_spi_sck)
  );

  sg13g2_IOPadIn u_pad_n_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_n_spi_mosi (
    .pad(spi_mosi),
    .p2c(core_spi_mosi)
  );

  sg13g2_IOPadOut16mA u_pad_n_spi_miso (
    .pad(spi_miso),
    .c2p(core_spi_miso)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n_iovdd2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_n_iovss2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_n_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_n_vss1 ();

  // East side
  (* keep *)
  sg13g2_IOPadVdd u_pad_e_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_e_vss0 ();

  sg13g2_IOPadOut16mA u_pad_e_epoch (
    .pad(epoch),
    .c2p(core_epoch)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_iovss0 ();

  sg13g2_IOPadIn u_pad_e_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  sg13g2_IOPadIn u_pad_e_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  sg13g2_IOPadIn u_pad_e_scan_in0 (
    .pad(scan_in[0]),
    .p2c(core_scan_in[0])
  );

  sg13g2_IOPadIn u_pad_e_scan_in1 (
    .pad(scan_in[1]),
    .p2c(core_scan_in[1])
  );

  sg13g2_IOPadIn u_pad_e_scan_in2 (
    .pad(scan_in[2]),
    .p2c(core_scan_in[2])
  );

  sg13g2_IOPadIn u_pad_e_scan_in3 (
    .pad(scan_in[3]),
    .p2c(core_scan_in[3])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_iovss1 ();

  sg13g2_IOPadOut16mA u_pad_e_scan_out0 (
    .pad(scan_out[0]),
    .c2p(core_scan_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_e_scan_out1 (
    .pad(scan_out[1]),
    .c2p(core_scan_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_e_scan_out2 (
    .pad(scan_out[2]),
    .c2p(core_scan_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_e_scan_out3 (
    .pad(scan_out[3]),
    .c2p(core_scan_out[3])
  );

  /* verilator lint_on ASSIGNIN */

  plr_core u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .smp_clk(core_smp_clk),
    .smp_i(core_smp_i),
    .smp_q(core_smp_q),
    .agc_gain(core_agc_gain),
    .epoch(core_epoch),
    .spi_sck(core_spi_sck),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .irq(core_irq),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out)
  );

endmodule
