// FP32 add in three stages: align, add and count leading zeros, then
// normalize, round and pack. The larger magnitude is taken as the base, so
// the sum never goes negative and its sign is the base sign. Bits shifted out
// of the smaller operand collapse into one sticky bit below guard and round,
// which keeps round to nearest even exact also after a one-place
// cancellation.
module fp_add (
  input  logic        align_clk,
  input  logic        add_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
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

  // Order by magnitude
  // The raw fields order the operands as their flushed magnitudes do, except
  // when both exponents are zero, and then the sum is the signed zero anyway.
  logic swap;
  logic major_sign;
  logic subtract;

  assign swap = b[30:0] > a[30:0];
  assign major_sign = swap ? b[31] : a[31];
  assign subtract = a[31] ^ b[31];

  // Significands, denormals as zero
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [22:0] major_fraction;
  logic [23:0] minor_significand;

  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign major_fraction = swap ? b[22:0] : a[22:0];
  assign minor_significand = swap ? a_significand : b_significand;

  // Align the smaller significand
  logic [7:0]  a_ahead;
  logic [7:0]  b_ahead;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [49:0] aligned;

  assign a_ahead = a[30:23] - b[30:23];
  assign b_ahead = b[30:23] - a[30:23];
  assign distance = swap ? b_ahead : a_ahead;
  assign shift = (distance > 8'd26) ? 5'd26 : distance[4:0];
  assign aligned = {minor_significand, 26'd0} >> shift;

  // Align register
  // The sign carries the infinity's sign or that of two zeros where the
  // pack needs it.
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic [22:0] major_q;
  logic [26:0] minor_q;
  logic        subtract_q;
  logic        nan_q;
  logic        inf_q;
  logic        both_zero_q;

  always_ff @(posedge align_clk) begin
    if (a_inf | b_inf) begin
      sign_q <= a_inf ? a[31] : b[31];
    end else if (a_zero & b_zero) begin
      sign_q <= a[31] & b[31];
    end else begin
      sign_q <= major_sign;
    end
    exponent_q <= swap ? b[30:23] : a[30:23];
    major_q <= major_fraction;
    minor_q <= {aligned[49:24], aligned[23:0] != 24'd0};
    subtract_q <= subtract;
    nan_q <= a_nan | b_nan | (a_inf & b_inf & subtract);
    inf_q <= a_inf | b_inf;
    both_zero_q <= a_zero & b_zero;
  end

  // Add with guard, round and sticky
  // The base's leading one is taken as set: it is clear only when both
  // operands are zero, and the pack does not read the total then.
  logic [27:0] major_extended;
  logic [27:0] minor_extended;
  logic [27:0] total;

  assign major_extended = {2'b01, major_q, 3'b000};
  assign minor_extended = {1'b0, minor_q};
  assign total = subtract_q ? (major_extended - minor_extended) : (major_extended + minor_extended);

  // Leading zeros of the total
  logic [4:0] leading;

  always_comb begin
    leading = 5'd31;
    for (int place = 0; place < 28; place++) begin
      if (total[place]) begin
        leading = 5'(27 - place);
      end
    end
  end

  // Add register
  logic        sign_r;
  logic [7:0]  exponent_r;
  logic [27:0] total_r;
  logic [4:0]  leading_r;
  logic        nan_r;
  logic        inf_r;
  logic        both_zero_r;

  always_ff @(posedge add_clk) begin
    sign_r <= sign_q;
    exponent_r <= exponent_q;
    total_r <= total;
    leading_r <= leading;
    nan_r <= nan_q;
    inf_r <= inf_q;
    both_zero_r <= both_zero_q;
  end

  // Normalize so that bit 27 holds the leading one
  logic [27:0] normalized;

  assign normalized = total_r << leading_r;

  // Round to nearest even
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;

  assign kept = normalized[27:4];
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};

  // Biased exponent, unbounded, in 10-bit two's complement
  logic [9:0]  biased;
  logic [22:0] fraction;
  logic        underflow;
  logic        overflow;

  assign biased = {2'b00, exponent_r} + 10'd1 + {9'd0, rounded[24]} - {5'd0, leading_r};
  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];
  assign underflow = biased[9] | (biased == 10'd0);
  assign overflow = ~biased[9] & (biased[8:0] > 9'd254);

  // Pack
  always_comb begin
    if (nan_r) begin
      sum = 32'h7FC00000;
    end else if (inf_r) begin
      sum = {sign_r, 8'hFF, 23'd0};
    end else if (both_zero_r) begin
      sum = {sign_r, 31'd0};
    end else if (total_r == 28'd0) begin
      sum = 32'd0;
    end else if (underflow) begin
      sum = {sign_r, 31'd0};
    end else if (overflow) begin
      sum = {sign_r, 8'hFF, 23'd0};
    end else begin
      sum = {sign_r, biased[7:0], fraction};
    end
  end

endmodule
