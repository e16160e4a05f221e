// Second-order carrier loop and first-order code loop with carrier aiding.
// Four register stages: the shifted errors, the new carrier integrator, the
// aiding term and the code word. All words are 32 bits and wrap. Results stand
// four cycles after go and are held until the next go.
module plr_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear,
  input  logic        test_enable,
  input  logic        go,
  input  logic [15:0] e_dll,
  input  logic [15:0] e_pll,
  input  logic [22:0] gains,
  input  logic [31:0] integrator,
  input  logic [31:0] carr_init,
  input  logic [31:0] code_init,
  output logic        done,
  output logic [31:0] carr_freq,
  output logic [31:0] carr_step,
  output logic [31:0] code_freq
);

  logic [4:0] kp;
  logic [4:0] ki;
  logic [4:0] kd;
  logic [4:0] ka;
  logic       aid_on;
  logic       code_on;
  logic       carr_on;

  assign kp = gains[4:0];
  assign ki = gains[9:5];
  assign kd = gains[14:10];
  assign ka = gains[19:15];
  assign aid_on = gains[20];
  assign code_on = gains[21];
  assign carr_on = gains[22];

  logic stage_add;
  logic stage_aid;
  logic stage_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_add <= 1'b0;
      stage_aid <= 1'b0;
      stage_code <= 1'b0;
      done <= 1'b0;
    end else if (core_clear) begin
      stage_add <= 1'b0;
      stage_aid <= 1'b0;
      stage_code <= 1'b0;
      done <= 1'b0;
    end else begin
      stage_add <= go;
      stage_aid <= stage_add;
      stage_code <= stage_aid;
      done <= stage_code;
    end
  end

  // Errors scaled to 32 bits and shifted
  logic signed [31:0] carr_error;
  logic signed [31:0] code_error;
  logic signed [31:0] carr_increment;
  logic signed [31:0] carr_phase;
  logic signed [31:0] code_correction;

  assign carr_error = carr_on ? {e_pll, 16'd0} : 32'd0;
  assign code_error = code_on ? {e_dll, 16'd0} : 32'd0;
  assign carr_increment = carr_error >>> ki;
  assign carr_phase = carr_error >>> kp;
  assign code_correction = code_error >>> kd;

  logic [31:0] code_term;
  logic        shift_gclk;

  plr_clock_gate u_gate_shift (
    .clk(clk),
    .enable(go),
    .test_enable(test_enable),
    .gclk(shift_gclk)
  );

  always_ff @(posedge shift_gclk or negedge rst_n) begin
    if (!rst_n) begin
      carr_step <= '0;
      code_term <= '0;
    end else begin
      carr_step <= carr_phase;
      code_term <= code_correction;
    end
  end

  // Carrier integrator, then the aiding term in the same register
  logic signed [31:0] aid_offset;
  logic signed [31:0] aid_shifted;
  logic [31:0]        carr_term;
  logic               term_enable;
  logic               term_gclk;

  assign aid_offset = carr_freq - carr_init;
  assign aid_shifted = aid_offset >>> ka;
  assign term_enable = go || stage_aid;

  plr_clock_gate u_gate_term (
    .clk(clk),
    .enable(term_enable),
    .test_enable(test_enable),
    .gclk(term_gclk)
  );

  always_ff @(posedge term_gclk or negedge rst_n) begin
    if (!rst_n) begin
      carr_term <= '0;
    end else if (go) begin
      carr_term <= carr_increment;
    end else begin
      carr_term <= aid_on ? aid_shifted : 32'd0;
    end
  end

  logic add_gclk;

  plr_clock_gate u_gate_add (
    .clk(clk),
    .enable(stage_add),
    .test_enable(test_enable),
    .gclk(add_gclk)
  );

  always_ff @(posedge add_gclk or negedge rst_n) begin
    if (!rst_n) begin
      carr_freq <= '0;
    end else begin
      carr_freq <= integrator + carr_term;
    end
  end

  // Code word
  logic code_gclk;

  plr_clock_gate u_gate_code (
    .clk(clk),
    .enable(stage_code),
    .test_enable(test_enable),
    .gclk(code_gclk)
  );

  always_ff @(posedge code_gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_freq <= '0;
    end else begin
      code_freq <= code_init + carr_term + code_term;
    end
  end

endmodule
