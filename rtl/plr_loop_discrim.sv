// Epoch sums and the early-minus-late and Costas discriminators.
// The six sums are built from the eight dumps read back, then turned into
// magnitudes in place on go. Two more register stages form the envelopes and
// the code error operands, and both ratios then run side by side. Results stand
// 20 cycles after go and are held until the next go. The prompt envelope leaves
// as the record's 16-bit word (P >> 8, saturated).
module plr_loop_discrim
  import plr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_clear,
  input  logic                 test_enable,
  input  logic                 clear,
  input  logic                 accumulate,
  input  logic                 entry_valid,
  input  logic [DUMP_BITS-1:0] entry,
  input  logic                 go,
  output logic                 done,
  output logic [15:0]          e_dll,
  output logic [15:0]          e_pll,
  output logic [15:0]          prompt_word
);

  localparam int SUM_BITS = ACC_BITS + 3;

  function automatic logic [SUM_BITS-1:0] widen(input logic [ACC_BITS-1:0] value, input logic keep);
    widen = keep ? {{3{value[ACC_BITS-1]}}, value} : '0;
  endfunction

  function automatic logic [SUM_BITS-1:0] magnitude(input logic [SUM_BITS-1:0] value);
    magnitude = value[SUM_BITS-1] ? (27'd0 - value) : value;
  endfunction

  function automatic logic [SUM_BITS-1:0] envelope(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b);
    envelope = (a >= b) ? (a + (b >> 1)) : (b + (a >> 1));
  endfunction

  function automatic logic [15:0] scaled(input logic [18:0] value);
    scaled = (value[18:16] != 3'd0) ? 16'hFFFF : value[15:0];
  endfunction

  logic stage_env;
  logic stage_err;
  logic stage_ratio;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_env <= 1'b0;
      stage_err <= 1'b0;
      stage_ratio <= 1'b0;
    end else if (core_clear) begin
      stage_env <= 1'b0;
      stage_err <= 1'b0;
      stage_ratio <= 1'b0;
    end else begin
      stage_env <= go;
      stage_err <= stage_env;
      stage_ratio <= stage_err;
    end
  end

  // Sums, then magnitudes in place
  // Index 0 to 5 is IE, QE, IP, QP, IL, QL.
  logic [5:0][SUM_BITS-1:0] value;
  logic                     pll_neg;
  logic                     sum_enable;
  logic                     sum_gclk;

  assign sum_enable = clear || accumulate || go;

  plr_clock_gate u_gate_sums (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(test_enable),
    .gclk(sum_gclk)
  );

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (clear) begin
          value[i] <= '0;
        end else if (go) begin
          value[i] <= magnitude(value[i]);
        end else begin
          value[i] <= value[i] + widen(entry[DUMP_BITS-1-ACC_BITS*i -: ACC_BITS], entry_valid);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pll_neg <= 1'b0;
    end else if (go) begin
      pll_neg <= value[2][SUM_BITS-1] ^ value[3][SUM_BITS-1];
    end
  end

  // Envelopes
  logic [SUM_BITS-1:0] env_e;
  logic [SUM_BITS-1:0] env_l;
  logic                env_gclk;

  plr_clock_gate u_gate_envelopes (
    .clk(clk),
    .enable(stage_env),
    .test_enable(test_enable),
    .gclk(env_gclk)
  );

  always_ff @(posedge env_gclk or negedge rst_n) begin
    if (!rst_n) begin
      env_e <= '0;
      prompt_word <= '0;
      env_l <= '0;
    end else begin
      env_e <= envelope(value[0], value[1]);
      prompt_word <= scaled(19'(envelope(value[2], value[3]) >> 8));
      env_l <= envelope(value[4], value[5]);
    end
  end

  // Code error operands
  logic [27:0] dll_num;
  logic [27:0] dll_den;
  logic        dll_neg;
  logic        error_gclk;

  plr_clock_gate u_gate_errors (
    .clk(clk),
    .enable(stage_err),
    .test_enable(test_enable),
    .gclk(error_gclk)
  );

  always_ff @(posedge error_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dll_num <= '0;
      dll_den <= '0;
      dll_neg <= 1'b0;
    end else begin
      dll_num <= (env_e >= env_l) ? {1'b0, env_e - env_l} : {1'b0, env_l - env_e};
      dll_den <= {1'b0, env_e} + {1'b0, env_l};
      dll_neg <= (env_e < env_l);
    end
  end

  // Ratios
  logic dll_done;
  logic pll_done;

  plr_loop_ratio u_ratio_dll (
    .clk(clk),
    .rst_n(rst_n),
    .core_clear(core_clear),
    .test_enable(test_enable),
    .go(stage_ratio),
    .num(dll_num),
    .neg(dll_neg),
    .den(dll_den),
    .done(dll_done),
    .q(e_dll)
  );

  plr_loop_ratio u_ratio_pll (
    .clk(clk),
    .rst_n(rst_n),
    .core_clear(core_clear),
    .test_enable(test_enable),
    .go(stage_ratio),
    .num({1'b0, value[3]}),
    .neg(pll_neg),
    .den({1'b0, value[2]}),
    .done(pll_done),
    .q(e_pll)
  );

  assign done = dll_done && pll_done;

endmodule
