// FP32 multiply in three stages. The first forms the 13 radix-4 Booth rows of
// the significand product and reduces them with four levels of carry-save
// adders to three words. The second adds the words and keeps the top 26 bits
// of the 48-bit product with a sticky bit, and the output rounds and packs.
module fp_mul (
  input  logic        partial_clk,
  input  logic        sum_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // Rows of the 24 x 24 product, modulo 2^48
  // Each row is the multiplicand times a digit from -2 to 2. A negative row is
  // the complement, and its plus one sits in the gap at the bottom of the next
  // row. The sign extensions are folded into the top bits of each row.
  function automatic logic [12:0][47:0] booth_rows(logic [23:0] multiplicand, logic [23:0] multiplier);
    logic [26:0] padded;
    logic [2:0]  triple;
    logic        negative;
    logic        carry_in;
    logic [25:0] pattern;

    padded = {2'b00, multiplier, 1'b0};
    carry_in = 1'b0;
    for (int digit = 0; digit < 13; digit++) begin
      triple = padded[2*digit +: 3];
      negative = triple[2] & ~(triple[1] & triple[0]);
      case (triple)
        3'b001, 3'b010: pattern = {2'b00, multiplicand};
        3'b011: pattern = {1'b0, multiplicand, 1'b0};
        3'b100: pattern = ~{1'b0, multiplicand, 1'b0};
        3'b101, 3'b110: pattern = ~{2'b00, multiplicand};
        default: pattern = 26'd0;
      endcase
      if (digit == 0) begin
        booth_rows[digit] = 48'({~pattern[25], pattern[25], pattern});
      end else begin
        booth_rows[digit] = (48'({1'b1, ~pattern[25], pattern[24:0]}) << (2 * digit)) | (48'(carry_in) << (2 * digit - 2));
      end
      carry_in = negative;
    end
  endfunction

  // Three words to two, sum and carry
  function automatic logic [1:0][47:0] add3(logic [47:0] first, logic [47:0] second, logic [47:0] third);
    add3[0] = first ^ second ^ third;
    add3[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Thirteen rows to three words, in four levels
  function automatic logic [2:0][47:0] reduce(logic [12:0][47:0] rows);
    logic [1:0][47:0] level1a;
    logic [1:0][47:0] level1b;
    logic [1:0][47:0] level1c;
    logic [1:0][47:0] level1d;
    logic [1:0][47:0] level2a;
    logic [1:0][47:0] level2b;
    logic [1:0][47:0] level2c;
    logic [1:0][47:0] level3a;
    logic [1:0][47:0] level3b;
    logic [1:0][47:0] level4;

    level1a = add3(rows[0], rows[1], rows[2]);
    level1b = add3(rows[3], rows[4], rows[5]);
    level1c = add3(rows[6], rows[7], rows[8]);
    level1d = add3(rows[9], rows[10], rows[11]);
    level2a = add3(level1a[0], level1a[1], level1b[0]);
    level2b = add3(level1b[1], level1c[0], level1c[1]);
    level2c = add3(level1d[0], level1d[1], rows[12]);
    level3a = add3(level2a[0], level2a[1], level2b[0]);
    level3b = add3(level2b[1], level2c[0], level2c[1]);
    level4 = add3(level3a[0], level3a[1], level3b[0]);
    reduce = {level3b[1], level4[1], level4[0]};
  endfunction

  // Operand classes
  logic a_zero;
  logic b_zero;
  logic a_top;
  logic b_top;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_top = a[30:23] == 8'hFF;
  assign b_top = b[30:23] == 8'hFF;
  assign a_nan = a_top & (a[22:0] != 23'd0);
  assign b_nan = b_top & (b[22:0] != 23'd0);
  assign a_inf = a_top & (a[22:0] == 23'd0);
  assign b_inf = b_top & (b[22:0] == 23'd0);

  logic nan_in;
  logic inf_in;
  logic zero_in;

  assign nan_in = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign inf_in = a_inf | b_inf;
  assign zero_in = a_zero | b_zero;

  // Exponent sum
  // A zero operand forces the sum to 0 and an infinity to 511, so the
  // underflow and overflow checks of the pack give the signed zero and
  // infinity.
  logic [8:0] exponent_sum;

  always_comb begin
    if (inf_in) begin
      exponent_sum = 9'h1FF;
    end else if (zero_in) begin
      exponent_sum = 9'd0;
    end else begin
      exponent_sum = {1'b0, a[30:23]} + {1'b0, b[30:23]};
    end
  end

  // Product in carry-save form
  logic [2:0][47:0] words;
  logic [12:0]      bottom;

  assign words = reduce(booth_rows({1'b1, a[22:0]}, {1'b1, b[22:0]}));
  assign bottom = {1'b0, words[0][11:0]} + {1'b0, words[1][11:0]};

  // Partial register
  // Word bits that are always zero are left out (carry word bits 47 to 44,
  // last word bits 18 and 16 to 0). Product bits 11 to 0 reach only the
  // sticky bit and one carry.
  logic         sign_p;
  logic         nan_p;
  logic [8:0]   exponent_p;
  logic [47:12] sum_p;
  logic [43:12] carry_p;
  logic [29:0]  last_p;
  logic         bottom_carry_p;
  logic         bottom_sticky_p;

  always_ff @(posedge partial_clk) begin
    sign_p <= a[31] ^ b[31];
    nan_p <= nan_in;
    exponent_p <= exponent_sum;
    sum_p <= words[0][47:12];
    carry_p <= words[1][43:12];
    last_p <= {words[2][47:19], words[2][17]};
    bottom_carry_p <= bottom[12];
    bottom_sticky_p <= bottom[11:0] != 12'd0;
  end

  // Product bits 47 to 12
  logic [47:12] last_word;
  logic [47:12] summed;

  assign last_word = {last_p[29:1], 1'b0, last_p[0], 5'd0};
  assign summed = sum_p + {4'd0, carry_p} + last_word + {35'd0, bottom_carry_p};

  // Sum register
  logic        sign_q;
  logic        nan_q;
  logic [8:0]  exponent_q;
  logic [25:0] top_q;
  logic        sticky_q;

  always_ff @(posedge sum_clk) begin
    sign_q <= sign_p;
    nan_q <= nan_p;
    exponent_q <= exponent_p;
    top_q <= summed[47:22];
    sticky_q <= bottom_sticky_p | (summed[21:12] != 10'd0);
  end

  // Normalize by one place
  logic [23:0] kept;
  logic        guard;
  logic        sticky;

  assign kept = top_q[25] ? top_q[25:2] : top_q[24:1];
  assign guard = top_q[25] ? top_q[1] : top_q[0];
  assign sticky = top_q[25] ? (top_q[0] | sticky_q) : sticky_q;

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};

  // Biased exponent, unbounded, in 11-bit two's complement
  logic [10:0] biased;

  assign biased = {2'b00, exponent_q} + {10'd0, top_q[25]} + {10'd0, rounded[24]} - 11'd127;

  // Pack
  logic [22:0] fraction;
  logic        underflow;
  logic        overflow;

  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];
  assign underflow = biased[10] | (biased == 11'd0);
  assign overflow = ~biased[10] & (biased[9:0] > 10'd254);

  always_comb begin
    if (nan_q) begin
      product = 32'h7FC00000;
    end else if (underflow) begin
      product = {sign_q, 31'd0};
    end else if (overflow) begin
      product = {sign_q, 8'hFF, 23'd0};
    end else begin
      product = {sign_q, biased[7:0], fraction};
    end
  end

endmodule
