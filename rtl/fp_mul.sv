// FP32 multiply, two stages: significand product, then round and pack
module fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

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

  // Significand product
  logic [47:0] full_product;
  logic [8:0]  exponent_sum;

  assign full_product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
  assign exponent_sum = {1'b0, a[30:23]} + {1'b0, b[30:23]};

  // Stage register
  logic        sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        zero_q;
  logic [8:0]  exponent_q;
  logic [25:0] top_q;
  logic        sticky_q;

  always_ff @(posedge clk) begin
    sign_q <= a[31] ^ b[31];
    nan_q <= nan_in;
    inf_q <= inf_in;
    zero_q <= zero_in;
    exponent_q <= exponent_sum;
    top_q <= full_product[47:22];
    sticky_q <= full_product[21:0] != 22'd0;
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
    end else if (inf_q) begin
      product = {sign_q, 8'hFF, 23'd0};
    end else if (zero_q | underflow) begin
      product = {sign_q, 31'd0};
    end else if (overflow) begin
      product = {sign_q, 8'hFF, 23'd0};
    end else begin
      product = {sign_q, biased[7:0], fraction};
    end
  end

endmodule
