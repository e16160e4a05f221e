// Q15 ratio of a magnitude to a denominator, one quotient bit per cycle.
// On go both operands are shifted right until the denominator fits in 24 bits.
// A numerator at or above the denominator saturates to 32767 and a zero
// denominator gives 0. The signed result stands 17 cycles after go, with done.
module plr_loop_ratio (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear,
  input  logic        test_enable,
  input  logic        go,
  input  logic [27:0] num,
  input  logic        neg,
  input  logic [27:0] den,
  output logic        done,
  output logic [15:0] q
);

  // Renormalization
  logic [2:0]  shift;
  logic [27:0] num_shifted;
  logic [23:0] den_shifted;

  always_comb begin
    if (den[27]) begin
      shift = 3'd4;
    end else if (den[26]) begin
      shift = 3'd3;
    end else if (den[25]) begin
      shift = 3'd2;
    end else if (den[24]) begin
      shift = 3'd1;
    end else begin
      shift = 3'd0;
    end
  end

  assign num_shifted = num >> shift;
  assign den_shifted = 24'(den >> shift);

  logic        running;
  logic [3:0]  count;
  logic        finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else if (core_clear) begin
      running <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= finish;
      finish <= running && (count == 4'd14);
      if (go) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        running <= (count != 4'd14);
        count <= count + 4'd1;
      end
    end
  end

  // Restoring division step
  // The shifted numerator becomes the partial remainder after the first step.
  logic [27:0] partial;
  logic [23:0] d;
  logic [23:0] step_in;
  logic [24:0] doubled;
  logic [23:0] difference;
  logic        bit_out;
  logic [23:0] step_out;

  assign step_in = partial[23:0];
  assign doubled = {step_in, 1'b0};
  assign bit_out = (doubled >= {1'b0, d});
  assign difference = 24'(doubled - {1'b0, d});
  assign step_out = bit_out ? difference : doubled[23:0];

  logic        divider_enable;
  logic        divider_gclk;
  logic [14:0] quotient;

  assign divider_enable = go || running;

  plr_clock_gate u_gate_divider (
    .clk(clk),
    .enable(divider_enable),
    .test_enable(test_enable),
    .gclk(divider_gclk)
  );

  always_ff @(posedge divider_gclk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      quotient <= '0;
    end else if (go) begin
      partial <= num_shifted;
    end else begin
      partial <= {4'd0, step_out};
      quotient <= {quotient[13:0], bit_out};
    end
  end

  // Operands
  logic negative;
  logic operand_gclk;

  plr_clock_gate u_gate_operands (
    .clk(clk),
    .enable(go),
    .test_enable(test_enable),
    .gclk(operand_gclk)
  );

  always_ff @(posedge operand_gclk or negedge rst_n) begin
    if (!rst_n) begin
      d <= '0;
      negative <= 1'b0;
    end else begin
      d <= den_shifted;
      negative <= neg;
    end
  end

  logic saturate;
  logic zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturate <= 1'b0;
      zero <= 1'b0;
    end else if (running && count == 4'd0) begin
      saturate <= (partial >= {4'd0, d});
      zero <= (d == 24'd0);
    end
  end

  // Sign and saturation
  logic [14:0] magnitude;
  logic        result_gclk;

  assign magnitude = zero ? 15'd0 : (saturate ? 15'h7FFF : quotient);

  plr_clock_gate u_gate_result (
    .clk(clk),
    .enable(finish),
    .test_enable(test_enable),
    .gclk(result_gclk)
  );

  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= negative ? (16'd0 - {1'b0, magnitude}) : {1'b0, magnitude};
    end
  end

endmodule
