// Signed integer of up to 24 bits to FP32, value * 2^-SCALE, exact
module int_to_fp #(
  parameter int WIDTH = 21,
  parameter int SCALE = 8
) (
  input  logic [WIDTH-1:0] value,
  output logic [31:0]      result
);

  function automatic int levels_for(int width);
    int count;
    count = 0;
    while ((1 << count) < width) begin
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  // Magnitude
  logic             negative;
  logic [WIDTH-1:0] magnitude;

  assign negative = value[WIDTH-1];
  assign magnitude = negative ? (~value + 1'b1) : value;

  // Normalize so that the top bit holds the leading one
  logic [WIDTH-1:0]  stage [LEVELS:0];
  logic [LEVELS-1:0] leading;

  assign stage[LEVELS] = magnitude;

  for (genvar level = LEVELS - 1; level >= 0; level--) begin : normalize
    assign leading[level] = stage[level + 1][WIDTH-1 -: (1 << level)] == '0;
    assign stage[level] = leading[level] ? (stage[level + 1] << (1 << level)) : stage[level + 1];
  end

  // Biased exponent of the leading one
  localparam int TOP_EXPONENT = WIDTH - 1 - SCALE + 127;

  logic [8:0]  exponent;
  logic [22:0] fraction;

  // Up to 24 bits of magnitude fit the significand, so no rounding is built.
  // Neither the flush below 2^-126 nor the overflow can be reached for the
  // widths and scales used here, so no limit checks are built either.
  if (WIDTH <= 24) begin : exact
    assign fraction = {stage[0][WIDTH-2:0], {(24 - WIDTH){1'b0}}};
    assign exponent = 9'(TOP_EXPONENT) - {{(9 - LEVELS){1'b0}}, leading};
  end else begin : too_wide
    $error("int_to_fp: WIDTH %0d is wider than the 24 bits that convert exactly", WIDTH);
  end

  assign result = (magnitude == '0) ? 32'd0 : {negative, exponent[7:0], fraction};

endmodule
