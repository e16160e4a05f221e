// Gold code chips around the prompt chip, and the G1 and G2 step
module plr_lane_code (
  input  logic [9:0] g1,
  input  logic [9:0] g2,
  input  logic       half,
  input  logic       advance,
  output logic       chip_early,
  output logic       chip_prompt,
  output logic       chip_late,
  output logic [9:0] g1_next,
  output logic [9:0] g2_next
);

  // Bit i holds stage i+1, so stage 10 (the output) is bit 9. The previous chip's stage 10 is
  // recovered from the feedback taps, which avoids keeping a chip history per channel.
  logic chip_this;
  logic chip_after;
  logic chip_before;
  logic g1_feedback;
  logic g2_feedback;

  assign chip_this = g1[9] ^ g2[9];
  assign chip_after = g1[8] ^ g2[8];
  assign chip_before = (g1[0] ^ g1[3]) ^ (g2[0] ^ g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9]);

  assign chip_early = half ? chip_after : chip_this;
  assign chip_prompt = chip_this;
  assign chip_late = half ? chip_this : chip_before;

  // One chip step
  assign g1_feedback = g1[2] ^ g1[9];
  assign g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];

  assign g1_next = advance ? {g1[8:0], g1_feedback} : g1;
  assign g2_next = advance ? {g2[8:0], g2_feedback} : g2;

endmodule
