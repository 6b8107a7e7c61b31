// FP32 reciprocal: seed table and one truncating Newton step, five stages.
// The first stage looks up the seed S from the top seven fraction bits and
// reduces the radix-4 Booth rows of E = M * S to four carry-save words, and
// the second adds them. The third and fourth form Y = S * (2^27 - (E >> 14))
// the same way, and the last takes the leading 24 bits of Y, truncated, and
// the exponent.
module fp_recip (
  input  logic        estimate_clk,
  input  logic        correction_clk,
  input  logic        newton_clk,
  input  logic        refine_clk,
  input  logic [31:0] a,
  output logic [31:0] result
);

  // Rows of a 27 x 17 product, modulo 2^43
  // Each row is the multiplicand times a radix-4 digit of the multiplier,
  // from -2 to 2. A negative row is the complement, and its plus one sits in
  // the gap at the bottom of the next row. The sign extensions are folded
  // into the top bits of each row.
  function automatic logic [8:0][42:0] booth_rows(logic [26:0] multiplicand, logic [16:0] multiplier);
    logic [18:0] padded;
    logic [2:0]  triple;
    logic        negative;
    logic        carry_in;
    logic [28:0] pattern;

    padded = {1'b0, multiplier, 1'b0};
    carry_in = 1'b0;
    for (int digit = 0; digit < 9; digit++) begin
      triple = padded[2*digit +: 3];
      negative = triple[2] & ~(triple[1] & triple[0]);
      case (triple)
        3'b001, 3'b010: pattern = {2'b00, multiplicand};
        3'b011: pattern = {1'b0, multiplicand, 1'b0};
        3'b100: pattern = ~{1'b0, multiplicand, 1'b0};
        3'b101, 3'b110: pattern = ~{2'b00, multiplicand};
        default: pattern = 29'd0;
      endcase
      if (digit == 0) begin
        booth_rows[digit] = 43'({~pattern[28], pattern[28], pattern});
      end else begin
        booth_rows[digit] = (43'({1'b1, ~pattern[28], pattern[27:0]}) << (2 * digit)) | (43'(carry_in) << (2 * digit - 2));
      end
      carry_in = negative;
    end
  endfunction

  // Three words to two, sum and carry
  function automatic logic [1:0][42:0] add3(logic [42:0] first, logic [42:0] second, logic [42:0] third);
    add3[0] = first ^ second ^ third;
    add3[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Nine rows to four words, in two levels
  function automatic logic [3:0][42:0] reduce_twice(logic [8:0][42:0] rows);
    logic [1:0][42:0] level1a;
    logic [1:0][42:0] level1b;
    logic [1:0][42:0] level1c;
    logic [1:0][42:0] level2a;
    logic [1:0][42:0] level2b;

    level1a = add3(rows[0], rows[1], rows[2]);
    level1b = add3(rows[3], rows[4], rows[5]);
    level1c = add3(rows[6], rows[7], rows[8]);
    level2a = add3(level1a[0], level1a[1], level1b[0]);
    level2b = add3(level1b[1], level1c[0], level1c[1]);
    reduce_twice = {level2b[1], level2b[0], level2a[1], level2a[0]};
  endfunction

  // Nine rows to three words, in three levels
  function automatic logic [2:0][42:0] reduce_thrice(logic [8:0][42:0] rows);
    logic [3:0][42:0] level2;
    logic [1:0][42:0] level3;

    level2 = reduce_twice(rows);
    level3 = add3(level2[0], level2[1], level2[2]);
    reduce_thrice = {level2[3], level3[1], level3[0]};
  endfunction

  // Seed and E in carry-save form
  logic [16:0]      seed;
  logic [3:0][42:0] estimate_words;

  fp_recip_table table_rom (
    .index (a[22:16]),
    .seed  (seed)
  );

  assign estimate_words = reduce_twice(booth_rows({4'd1, a[22:0]}, seed));

  // Estimate register
  // The exponent tells zero and infinity apart in the pack, so only the NaN
  // needs a class bit. Every seed lies between 2^16 and 2^17, so its top bit
  // is not kept. Word bits that are always zero are left out (word 0 bit 40,
  // word 1 bits 40 to 35, 3, 1 and 0, word 2 bits 8 and 6 to 0, word 3 bits
  // 40, 12 and 10 to 0). In word 0, bit 39 is always one, bits 38 and 36
  // repeat bits 37 and 35, and bits 1 and 0 carry nothing into E.
  logic        sign_e;
  logic        nan_e;
  logic [7:0]  exponent_e;
  logic [15:0] seed_e;
  logic [34:0] word0_e;
  logic [31:0] word1_e;
  logic [32:0] word2_e;
  logic [27:0] word3_e;

  always_ff @(posedge estimate_clk) begin
    sign_e <= a[31];
    nan_e <= (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
    exponent_e <= a[30:23];
    seed_e <= seed[15:0];
    word0_e <= {estimate_words[0][37], estimate_words[0][35:2]};
    word1_e <= {estimate_words[1][34:4], estimate_words[1][2]};
    word2_e <= {estimate_words[2][40:9], estimate_words[2][7]};
    word3_e <= {estimate_words[3][39:13], estimate_words[3][11]};
  end

  // E, below 2^41, from bit 2 up
  logic [40:2] estimate_word0;
  logic [40:2] estimate_word1;
  logic [40:2] estimate_word2;
  logic [40:2] estimate_word3;
  logic [40:2] estimate;

  assign estimate_word0 = {2'b01, {2{word0_e[34]}}, word0_e[33], word0_e[33:0]};
  assign estimate_word1 = {6'd0, word1_e[31:1], 1'b0, word1_e[0]};
  assign estimate_word2 = {word2_e[32:1], 1'b0, word2_e[0], 5'd0};
  assign estimate_word3 = {1'b0, word3_e[27:1], 1'b0, word3_e[0], 9'd0};
  assign estimate = estimate_word0 + estimate_word1 + estimate_word2 + estimate_word3;

  // Correction register
  // E >> 14 is below 2^27, so 2^27 - (E >> 14) equals the 27-bit complement
  // plus one, and the plus one folds into the product as one more addend of
  // S.
  logic        sign_c;
  logic        nan_c;
  logic [7:0]  exponent_c;
  logic [15:0] seed_c;
  logic [26:0] correction_less_one_c;

  always_ff @(posedge correction_clk) begin
    sign_c <= sign_e;
    nan_c <= nan_e;
    exponent_c <= exponent_e;
    seed_c <= seed_e;
    correction_less_one_c <= ~estimate[40:14];
  end

  // Y in carry-save form
  logic [2:0][42:0] newton_words;

  assign newton_words = reduce_thrice(booth_rows(correction_less_one_c, {1'b1, seed_c}));

  // Newton register
  // The leading one of Y is at bit 41 or 42: all 2^23 fractions were run
  // through the model's seed and Newton step to confirm it, so the bits above
  // 42 are not kept. Word bits that are always zero are left out (word 1 bits
  // 42, 41, 4 and 2 to 0, word 2 bits 12 and 10 to 0).
  logic        sign_n;
  logic        nan_n;
  logic [7:0]  exponent_n;
  logic [15:0] seed_n;
  logic [42:0] word0_n;
  logic [36:0] word1_n;
  logic [30:0] word2_n;

  always_ff @(posedge newton_clk) begin
    sign_n <= sign_c;
    nan_n <= nan_c;
    exponent_n <= exponent_c;
    seed_n <= seed_c;
    word0_n <= newton_words[0];
    word1_n <= {newton_words[1][40:5], newton_words[1][3]};
    word2_n <= {newton_words[2][42:13], newton_words[2][11]};
  end

  // Y, modulo 2^43
  logic [42:0] newton_word1;
  logic [42:0] newton_word2;
  logic [42:0] refined;

  assign newton_word1 = {2'b00, word1_n[36:1], 1'b0, word1_n[0], 3'd0};
  assign newton_word2 = {word2_n[30:1], 1'b0, word2_n[0], 11'd0};
  assign refined = word0_n + newton_word1 + newton_word2 + {26'd1, seed_n};

  // Refine register
  logic        sign_r;
  logic        nan_r;
  logic [7:0]  exponent_r;
  logic [24:0] refined_r;

  always_ff @(posedge refine_clk) begin
    sign_r <= sign_n;
    nan_r <= nan_n;
    exponent_r <= exponent_n;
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
  // An infinity's exponent of 255 underflows and gives the signed zero.
  always_comb begin
    if (nan_r) begin
      result = 32'h7FC00000;
    end else if (exponent_r == 8'd0) begin
      result = {sign_r, 8'hFF, 23'd0};
    end else if (biased[9] | (biased == 10'd0)) begin
      result = {sign_r, 31'd0};
    end else begin
      result = {sign_r, biased[7:0], fraction};
    end
  end

endmodule
