// Determinant to FP32, two stages: (-1)^sign * magnitude * 2^-16, rounded
// to nearest even. The first stage shifts the magnitude until its leading one
// is on top and keeps the shift, and the output rounds the top 24 bits and
// packs. A zero magnitude gives +0.0.
module det_to_fp (
  input  logic        clk,
  input  logic        sign,
  input  logic [41:0] magnitude,
  output logic [31:0] result
);

  // Normalize so that bit 41 holds the leading one
  logic [41:0] stage32;
  logic [41:0] stage16;
  logic [41:0] stage8;
  logic [41:0] stage4;
  logic [41:0] stage2;
  logic [41:0] normalized;
  logic [5:0]  leading;

  assign leading[5] = magnitude[41:10] == 32'd0;
  assign stage32 = leading[5] ? {magnitude[9:0], 32'd0} : magnitude;
  assign leading[4] = stage32[41:26] == 16'd0;
  assign stage16 = leading[4] ? {stage32[25:0], 16'd0} : stage32;
  assign leading[3] = stage16[41:34] == 8'd0;
  assign stage8 = leading[3] ? {stage16[33:0], 8'd0} : stage16;
  assign leading[2] = stage8[41:38] == 4'd0;
  assign stage4 = leading[2] ? {stage8[37:0], 4'd0} : stage8;
  assign leading[1] = stage4[41:40] == 2'd0;
  assign stage2 = leading[1] ? {stage4[39:0], 2'd0} : stage4;
  assign leading[0] = ~stage2[41];
  assign normalized = leading[0] ? {stage2[40:0], 1'b0} : stage2;

  // Normalize register
  // The leading one itself is not kept. A zero magnitude is the only one
  // that shifts by all 63 places.
  logic        sign_q;
  logic [5:0]  leading_q;
  logic [22:0] fraction_q;
  logic        guard_q;
  logic        sticky_q;

  always_ff @(posedge clk) begin
    sign_q <= sign;
    leading_q <= leading;
    fraction_q <= normalized[40:18];
    guard_q <= normalized[17];
    sticky_q <= normalized[16:0] != 17'd0;
  end

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = guard_q & (sticky_q | fraction_q[0]);
  assign rounded = {2'b01, fraction_q} + {24'd0, round_up};

  // Biased exponent of the leading one, 41 - 16 + 127 for no shift
  logic [8:0]  exponent;
  logic [22:0] fraction;

  assign exponent = 9'd152 - {3'd0, leading_q} + {8'd0, rounded[24]};
  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];

  // Pack
  assign result = (leading_q == 6'd63) ? 32'd0 : {sign_q, exponent[7:0], fraction};

endmodule
