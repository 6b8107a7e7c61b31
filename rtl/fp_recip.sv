// FP32 reciprocal: seed table and one truncating Newton step, three stages.
// The first stage looks up the seed S from the top seven fraction bits and
// forms E = M * S. The second forms Y = S * (2^27 - (E >> 14)), and the last
// takes the leading 24 bits of Y, truncated, and the exponent.
module fp_recip (
  input  logic        estimate_clk,
  input  logic        refine_clk,
  input  logic [31:0] a,
  output logic [31:0] result
);

  // Seed and first product
  logic [16:0] seed;
  logic [40:0] estimate;

  fp_recip_table table_rom (
    .index (a[22:16]),
    .seed  (seed)
  );

  assign estimate = {1'b1, a[22:0]} * seed;

  // First stage register
  logic        sign_q;
  logic        zero_q;
  logic        top_q;
  logic        fraction_zero_q;
  logic [7:0]  exponent_q;
  logic [16:0] seed_q;
  logic [26:0] estimate_q;

  always_ff @(posedge estimate_clk) begin
    sign_q <= a[31];
    zero_q <= a[30:23] == 8'd0;
    top_q <= a[30:23] == 8'hFF;
    fraction_zero_q <= a[22:0] == 23'd0;
    exponent_q <= a[30:23];
    seed_q <= seed;
    estimate_q <= estimate[40:14];
  end

  // Newton step. E >> 14 is below 2^27, so 2^27 - (E >> 14) equals the
  // 27-bit complement plus one, and the plus one folds into the product as
  // one more addend of S.
  logic [26:0] correction_less_one;
  logic [44:0] refined;

  assign correction_less_one = ~estimate_q;
  assign refined = seed_q * correction_less_one + {28'd0, seed_q};

  // Second stage register. The leading one of Y is at bit 41 or 42: all
  // 2^23 fractions were run through the model's seed and Newton step to
  // confirm it, so the bits above 42 are not kept.
  logic        sign_r;
  logic        zero_r;
  logic        top_r;
  logic        fraction_zero_r;
  logic [7:0]  exponent_r;
  logic [24:0] refined_r;

  always_ff @(posedge refine_clk) begin
    sign_r <= sign_q;
    zero_r <= zero_q;
    top_r <= top_q;
    fraction_zero_r <= fraction_zero_q;
    exponent_r <= exponent_q;
    refined_r <= refined[42:18];
  end

  // Significand and biased exponent p + 211 - e
  logic [22:0] fraction;
  logic [8:0]  position_bias;
  logic [9:0]  biased;

  assign fraction = refined_r[24] ? refined_r[23:1] : refined_r[22:0];
  assign position_bias = refined_r[24] ? 9'd253 : 9'd252;
  assign biased = {1'b0, position_bias} - {2'b00, exponent_r};

  // Pack
  always_comb begin
    if (top_r & ~fraction_zero_r) begin
      result = 32'h7FC00000;
    end else if (top_r) begin
      result = {sign_r, 31'd0};
    end else if (zero_r) begin
      result = {sign_r, 8'hFF, 23'd0};
    end else if (biased[9] | (biased == 10'd0)) begin
      result = {sign_r, 31'd0};
    end else begin
      result = {sign_r, biased[7:0], fraction};
    end
  end

endmodule
