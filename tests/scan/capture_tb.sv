`timescale 1ns/1ps
// Scan capture of the routed netlist against the RTL's next state
module capture_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;
  // Tester protocol of the capture mode: scan_en and the functional inputs move at least this far from a
  // rising edge of clk at the pad
  localparam real MARGIN = 12.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [5:0] smp_i = '0;
  logic [5:0] smp_q = '0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Routed netlist, with its top renamed in the build copy
  plr_chip_routed u_chip (
    .clk(clk),
    .rst_n(1'b1),
    .smp_clk(1'bx),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .agc_gain(),
    .epoch(),
    .spi_sck(1'bx),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(),
    .irq(),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RTL beside it, clocked only at the capture edge
  // It has no scan path, so its scan_en stays low, and its registers are deposited from the netlist's flops.
  logic rtl_enable = 1'b0;
  wire rtl_clk = clk & rtl_enable;

  plr_chip u_rtl (
    .clk(rtl_clk),
    .rst_n(1'b1),
    .smp_clk(1'bx),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .agc_gain(),
    .epoch(),
    .spi_sck(1'bx),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(),
    .irq(),
    .test_mode(1'b1),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // Flop lists, deposit and read-back, SRAM outputs
  `include "capture_map.svh"

  // Protocol of scan_en at the pad
  realtime last_rise = -1.0e9;
  realtime last_enable = -1.0e9;

  always @(posedge clk) begin
    assert ($realtime - last_enable >= MARGIN)
      else $error("capture: scan_en changed %0.3f ns before a rising edge of clk", $realtime - last_enable);
    last_rise = $realtime;
  end

  always @(scan_en) begin
    assert ($realtime - last_rise >= MARGIN)
      else $error("capture: scan_en changed %0.3f ns after a rising edge of clk", $realtime - last_rise);
    last_enable = $realtime;
  end

  // Stimulus
  // Pattern p's capture edge is edge S + p * (S + 1), where S is the longest chain. The S edges after it
  // unload pattern p and load pattern p + 1.
  int shifts;
  int patterns;
  int seed;
  int enable_offset;
  string trace;
  string states;
  int trace_file;
  int state_file;
  logic [30:0] lfsr [CHAINS];
  logic [CHAINS-1:0] shifted;
  logic [FLOPS-1:0] loaded;
  logic [FLOPS-1:0] captured;
  logic [FLOPS-1:0] expected;
  int edges;
  int capture_edge;
  int pattern;

  function automatic logic next_bit(int chain);
    logic bit_out = lfsr[chain][30];
    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    return bit_out;
  endfunction

  task automatic new_inputs();
    smp_i = 6'($urandom_range(63));
    smp_q = 6'($urandom_range(63));
    spi_cs_n = 1'($urandom_range(1));
    spi_mosi = 1'($urandom_range(1));
  endtask

  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) $fatal(1, "capture: +shifts missing");
    if (!$value$plusargs("patterns=%d", patterns)) $fatal(1, "capture: +patterns missing");
    if (!$value$plusargs("seed=%d", seed)) $fatal(1, "capture: +seed missing");
    if (!$value$plusargs("trace=%s", trace)) $fatal(1, "capture: +trace missing");
    if (!$value$plusargs("states=%s", states)) $fatal(1, "capture: +states missing");
    // Offset of the scan_en moves from the edge before capture and from the capture edge. A planted
    // protocol fault sets it below the margin.
    if (!$value$plusargs("enable_offset=%d", enable_offset)) enable_offset = int'(MARGIN);
    trace_file = $fopen(trace, "w");
    state_file = $fopen(states, "w");
    if (trace_file == 0 || state_file == 0) $fatal(1, "capture: cannot write %s or %s", trace, states);
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'(seed) * 31'h2545F491 + 31'h1234567 * (chain + 1) + 31'h55;
    end
    write_widths(state_file);
    hold_sram_outputs();
    edges = shifts + patterns * (shifts + 1);
    capture_edge = shifts;
    pattern = 0;
    scan_in = {next_bit(3), next_bit(2), next_bit(1), next_bit(0)};

    // One rising edge a turn: scan_in is taken at the edge, scan_out read at the falling edge that follows,
    // just before the next bit goes in.
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      @(posedge clk);
      shifted = scan_in;
      if (edge_index == capture_edge) begin
        #1 read_rtl(expected);
        #(enable_offset - 1) scan_en = 1'b1;
        #(18 - enable_offset) read_netlist(captured);
        $fdisplay(state_file, "C %0d %b", pattern, captured);
        $fdisplay(state_file, "R %0d %b", pattern, expected);
        #1 $fdisplay(trace_file, "%0d %b %b", edge_index, shifted, scan_out);
        #2 rtl_enable = 1'b0;
        pattern++;
        capture_edge += shifts + 1;
      end else begin
        #MARGIN new_inputs();
        #(PERIOD / 2 - MARGIN) $fdisplay(trace_file, "%0d %b %b", edge_index, shifted, scan_out);
        scan_in = {next_bit(3), next_bit(2), next_bit(1), next_bit(0)};
        if (edge_index + 1 == capture_edge && pattern < patterns) begin
          #(PERIOD / 2 - enable_offset) scan_en = 1'b0;
          #(enable_offset - 5) read_netlist(loaded);
          $fdisplay(state_file, "L %0d %b", pattern, loaded);
          $fdisplay(state_file, "I %0d %b %b %b %b", pattern, smp_i, smp_q, spi_cs_n, spi_mosi);
          deposit_rtl(loaded);
          rtl_enable = 1'b1;
        end
      end
    end
    $fclose(trace_file);
    $fclose(state_file);
    $finish;
  end

endmodule
