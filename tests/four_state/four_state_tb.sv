`timescale 1ns/1ps
// Control outputs known from the end of rst_n, on the RTL or a netlist
module four_state_tb;

  localparam real CLK_PERIOD = 7.518;
  localparam real SMP_PERIOD = 4 * CLK_PERIOD;
  localparam real SCK_HALF = 25.0;
  localparam real RESET_NS = 150.0;
  localparam real CS_HIGH_NS = 100.0;
  localparam real RUN_NS = 10000.0;

  localparam int ADDR_ID = 'h00;
  localparam int ADDR_CTRL = 'h01;
  localparam int ADDR_STATUS = 'h02;
  localparam int ADDR_CH_ENABLE = 'h0D;
  localparam logic [31:0] ID_VALUE = 32'h504C5201;

  // Releases from 1.4 on carry another revision in the low byte
  logic [31:0] id_value = ID_VALUE;
  initial void'($value$plusargs("chip_id=%h", id_value));

  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [5:0] smp_i = '0;
  logic [5:0] smp_q = '0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire [5:0] agc_gain;
  wire epoch;
  wire spi_miso;
  wire irq;
  wire [3:0] scan_out;

  plr_chip u_chip (
    .clk(clk),
    .rst_n(rst_n),
    .smp_clk(smp_clk),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .agc_gain(agc_gain),
    .epoch(epoch),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out)
  );

  // Clocks and samples
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(CLK_PERIOD / 3);
    forever #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
  end

  always @(negedge smp_clk) begin
    smp_i <= 6'($urandom);
    smp_q <= 6'($urandom);
  end

  // Unknown outputs
  logic checking = 1'b0;
  int unknowns = 0;
  int errors = 0;

  task automatic check_outputs();
    if (checking && $isunknown({irq, epoch, agc_gain, spi_miso, scan_out})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("FOUR-STATE unknown at %0.3f ns: irq %b epoch %b agc_gain %b spi_miso %b scan_out %b",
                 $realtime, irq, epoch, agc_gain, spi_miso, scan_out);
    end
  endtask

  always @(irq or epoch or agc_gain or spi_miso or scan_out or posedge clk) check_outputs();

  // SPI frames, mode 0
  task automatic spi_frame(input logic read, input int addr, input logic [31:0] write_data,
                           output logic [31:0] read_data);
    logic [7:0] command;
    int edges;
    command = {read, 7'(addr)};
    edges = read ? 48 : 40;
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      if (edge_count <= 8)
        spi_mosi = command[8 - edge_count];
      else
        spi_mosi = read ? 1'b0 : write_data[40 - edge_count];
      #(SCK_HALF - 1.0);
      if (read && edge_count >= 17)
        read_data[48 - edge_count] = spi_miso;
      #1.0;
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(CS_HIGH_NS);
  endtask

  task automatic register_write(input int addr, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, addr, data, unused);
  endtask

  task automatic register_check(input int addr, input logic [31:0] want);
    logic [31:0] got;
    spi_frame(1'b1, addr, '0, got);
    if (got !== want) begin
      errors++;
      $display("FOUR-STATE read of 0x%02x gave %h, expected %h", addr, got, want);
    end
  endtask

  // Reset, register traffic and running samples
  logic [31:0] status;

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    check_outputs();
    #(CS_HIGH_NS + 20.0);

    register_write(ADDR_CTRL, 32'h00000008);
    register_write(ADDR_CH_ENABLE, 32'h0000FFFF);
    register_check(ADDR_ID, id_value);
    register_check(ADDR_CTRL, 32'h00000008);
    spi_frame(1'b1, ADDR_STATUS, '0, status);
    if (status[11] !== 1'b1) begin
      errors++;
      $display("FOUR-STATE time base not running, STATUS %h", status);
    end

    while ($realtime < RESET_NS + RUN_NS)
      #100.0;
    if (unknowns == 0 && errors == 0)
      $display("FOUR-STATE PASS: outputs known from %0.0f ns to %0.0f ns, register reads correct, time base running",
               RESET_NS, $realtime);
    else
      $error("FOUR-STATE FAIL: %0d unknown output events, %0d wrong register reads", unknowns, errors);
    $finish;
  end

endmodule
