// FP32 add, two stages: align and add, then normalize, round and pack.
// The larger magnitude is taken as the base, so the sum never goes negative
// and its sign is the base sign. Bits shifted out of the smaller operand
// collapse into one sticky bit below guard and round, which keeps round to
// nearest even exact also after a one-place cancellation.
module fp_add (
  input  logic        clk,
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

  // Order by magnitude, denormals as zero
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;

  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign swap = b_magnitude > a_magnitude;

  logic [30:0] major;
  logic [30:0] minor;
  logic        major_sign;
  logic        subtract;

  assign major = swap ? b_magnitude : a_magnitude;
  assign minor = swap ? a_magnitude : b_magnitude;
  assign major_sign = swap ? b[31] : a[31];
  assign subtract = a[31] ^ b[31];

  // Align the smaller significand
  logic [23:0] major_significand;
  logic [23:0] minor_significand;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [49:0] aligned;

  assign major_significand = {major[30:23] != 8'd0, major[22:0]};
  assign minor_significand = {minor[30:23] != 8'd0, minor[22:0]};
  assign distance = major[30:23] - minor[30:23];
  assign shift = (distance > 8'd26) ? 5'd26 : distance[4:0];
  assign aligned = {minor_significand, 26'd0} >> shift;

  // Add with guard, round and sticky
  logic [26:0] major_extended;
  logic [26:0] minor_extended;
  logic [27:0] total;

  assign major_extended = {major_significand, 3'b000};
  assign minor_extended = {aligned[49:24], aligned[23:0] != 24'd0};
  assign total = subtract ? ({1'b0, major_extended} - {1'b0, minor_extended}) : ({1'b0, major_extended} + {1'b0, minor_extended});

  // Stage register
  logic        sign_q;
  logic [7:0]  exponent_q;
  logic [27:0] total_q;
  logic        nan_q;
  logic        inf_q;
  logic        inf_sign_q;
  logic        both_zero_q;
  logic        zero_sign_q;

  always_ff @(posedge clk) begin
    sign_q <= major_sign;
    exponent_q <= major[30:23];
    total_q <= total;
    nan_q <= a_nan | b_nan | (a_inf & b_inf & subtract);
    inf_q <= a_inf | b_inf;
    inf_sign_q <= a_inf ? a[31] : b[31];
    both_zero_q <= a_zero & b_zero;
    zero_sign_q <= a[31] & b[31];
  end

  // Normalize so that bit 27 holds the leading one
  logic [27:0] stage16;
  logic [27:0] stage8;
  logic [27:0] stage4;
  logic [27:0] stage2;
  logic [27:0] normalized;
  logic [4:0]  leading;

  assign leading[4] = total_q[27:12] == 16'd0;
  assign stage16 = leading[4] ? {total_q[11:0], 16'd0} : total_q;
  assign leading[3] = stage16[27:20] == 8'd0;
  assign stage8 = leading[3] ? {stage16[19:0], 8'd0} : stage16;
  assign leading[2] = stage8[27:24] == 4'd0;
  assign stage4 = leading[2] ? {stage8[23:0], 4'd0} : stage8;
  assign leading[1] = stage4[27:26] == 2'd0;
  assign stage2 = leading[1] ? {stage4[25:0], 2'd0} : stage4;
  assign leading[0] = ~stage2[27];
  assign normalized = leading[0] ? {stage2[26:0], 1'b0} : stage2;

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

  assign biased = {2'b00, exponent_q} + 10'd1 + {9'd0, rounded[24]} - {5'd0, leading};
  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];
  assign underflow = biased[9] | (biased == 10'd0);
  assign overflow = ~biased[9] & (biased[8:0] > 9'd254);

  // Pack
  always_comb begin
    if (nan_q) begin
      sum = 32'h7FC00000;
    end else if (inf_q) begin
      sum = {inf_sign_q, 8'hFF, 23'd0};
    end else if (both_zero_q) begin
      sum = {zero_sign_q, 31'd0};
    end else if (total_q == 28'd0) begin
      sum = 32'd0;
    end else if (underflow) begin
      sum = {sign_q, 31'd0};
    end else if (overflow) begin
      sum = {sign_q, 8'hFF, 23'd0};
    end else begin
      sum = {sign_q, biased[7:0], fraction};
    end
  end

endmodule
