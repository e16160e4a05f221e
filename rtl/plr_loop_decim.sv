// Epoch count modulo DECIM + 1, two dividend bits per cycle.
// The remainder is exact for any setting, so a DECIM write takes effect at the
// next epoch. The result stands 17 cycles after go and is held until the next go.
module plr_loop_decim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear,
  input  logic        test_enable,
  input  logic        go,
  input  logic [31:0] epoch_count,
  input  logic [7:0]  decim,
  output logic        report
);

  logic [31:0] dividend;
  logic [8:0]  divisor;
  logic [8:0]  remainder;
  logic        running;
  logic [3:0]  count;

  function automatic logic [8:0] reduce(input logic [8:0] partial, input logic next_bit, input logic [8:0] modulus);
    logic [9:0] widened;
    widened = {partial, next_bit};
    reduce = (widened >= {1'b0, modulus}) ? 9'(widened - {1'b0, modulus}) : widened[8:0];
  endfunction

  logic [8:0] first_step;
  logic [8:0] second_step;

  assign first_step = reduce(remainder, dividend[31], divisor);
  assign second_step = reduce(first_step, dividend[30], divisor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
    end else if (core_clear) begin
      running <= 1'b0;
      count <= '0;
    end else begin
      if (go) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        running <= (count != 4'd15);
        count <= count + 4'd1;
      end
    end
  end

  logic divider_enable;
  logic divider_gclk;

  assign divider_enable = go || running;

  plr_clock_gate u_gate_divider (
    .clk(clk),
    .enable(divider_enable),
    .test_enable(test_enable),
    .gclk(divider_gclk)
  );

  always_ff @(posedge divider_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dividend <= '0;
      divisor <= '0;
      remainder <= '0;
    end else if (go) begin
      dividend <= epoch_count;
      divisor <= {1'b0, decim} + 9'd1;
      remainder <= '0;
    end else begin
      dividend <= {dividend[29:0], 2'b00};
      remainder <= second_step;
    end
  end

  assign report = (remainder == 9'd0);

endmodule
