// One 24-bit saturating accumulator step
module plr_lane_accumulate (
  input  logic [23:0] value,
  input  logic [8:0]  addend,
  output logic [23:0] sum
);

  logic [24:0] wide;

  assign wide = {value[23], value} + {{16{addend[8]}}, addend};

  always_comb begin
    sum = wide[23:0];
    if (wide[24] != wide[23]) begin
      sum = wide[24] ? 24'h800000 : 24'h7fffff;
    end
  end

endmodule
