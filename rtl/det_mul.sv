// Exact determinant dx1*dy2 - dx2*dy1, in sign and magnitude. The register
// holds each product as two partial products, split at bit 11 of dy2 and
// dy1, and the output sums the four and takes the magnitude of the result.
module det_mul (
  input  logic               clk,
  input  logic signed [20:0] dx1,
  input  logic signed [20:0] dx2,
  input  logic signed [20:0] dy1,
  input  logic signed [20:0] dy2,
  output logic               sign,
  output logic [41:0]        magnitude
);

  // Partial products
  logic signed [30:0] upper1;
  logic signed [31:0] lower1;
  logic signed [30:0] upper2;
  logic signed [31:0] lower2;

  assign upper1 = dx1 * $signed(dy2[20:11]);
  assign lower1 = dx1 * $signed({1'b0, dy2[10:0]});
  assign upper2 = dx2 * $signed(dy1[20:11]);
  assign lower2 = dx2 * $signed({1'b0, dy1[10:0]});

  // Release 1.3 kept each product in 41 bits. A delta of -2^20 lies outside
  // the deltas' range, but its square wraps there to -2^40, and the wrap is
  // kept here.
  logic wrap1;
  logic wrap2;

  assign wrap1 = (dx1 == 21'h100000) & (dy2 == 21'h100000);
  assign wrap2 = (dx2 == 21'h100000) & (dy1 == 21'h100000);

  // Partial register
  logic signed [30:0] upper1_q;
  logic signed [31:0] lower1_q;
  logic signed [30:0] upper2_q;
  logic signed [31:0] lower2_q;
  logic               wrap_q;

  always_ff @(posedge clk) begin
    upper1_q <= upper1;
    lower1_q <= lower1;
    upper2_q <= upper2;
    lower2_q <= lower2;
    wrap_q <= wrap1 ^ wrap2;
  end

  // Difference and magnitude
  // A wrapped square is 2^41 away from the exact product, which flips bit 41
  // of the first product.
  logic [41:0] first;
  logic [41:0] second;
  logic [41:0] difference;

  assign first = {upper1_q[30] ^ wrap_q, upper1_q[29:0], 11'd0} + 42'(lower1_q);
  assign second = {upper2_q, 11'd0} + 42'(lower2_q);
  assign difference = first - second;
  assign sign = difference[41];
  assign magnitude = sign ? (second - first) : difference;

endmodule
