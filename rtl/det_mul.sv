// Exact determinant dx1*dy2 - dx2*dy1, in sign and magnitude. The register
// holds each product as three partial products, dx1 and dx2 times the
// seven-bit thirds of dy2 and dy1, and the output sums them and takes the
// magnitude of the difference.
module det_mul (
  input  logic               clk,
  input  logic signed [20:0] dx1,
  input  logic signed [20:0] dx2,
  input  logic signed [20:0] dy1,
  input  logic signed [20:0] dy2,
  output logic               sign,
  output logic [41:0]        magnitude
);

  // Partial products, the upper third signed
  logic signed [27:0] upper1;
  logic signed [27:0] middle1;
  logic signed [27:0] lower1;
  logic signed [27:0] upper2;
  logic signed [27:0] middle2;
  logic signed [27:0] lower2;

  assign upper1 = dx1 * $signed(dy2[20:14]);
  assign middle1 = dx1 * $signed({1'b0, dy2[13:7]});
  assign lower1 = dx1 * $signed({1'b0, dy2[6:0]});
  assign upper2 = dx2 * $signed(dy1[20:14]);
  assign middle2 = dx2 * $signed({1'b0, dy1[13:7]});
  assign lower2 = dx2 * $signed({1'b0, dy1[6:0]});

  // Release 1.3 kept each product in 41 bits. A delta of -2^20 lies outside
  // the deltas' range, but its square wraps there to -2^40, and the wrap is
  // kept here.
  logic wrap1;
  logic wrap2;

  assign wrap1 = (dx1 == 21'h100000) & (dy2 == 21'h100000);
  assign wrap2 = (dx2 == 21'h100000) & (dy1 == 21'h100000);

  // Partial register
  logic signed [27:0] upper1_q;
  logic signed [27:0] middle1_q;
  logic signed [27:0] lower1_q;
  logic signed [27:0] upper2_q;
  logic signed [27:0] middle2_q;
  logic signed [27:0] lower2_q;
  logic               wrap_q;

  always_ff @(posedge clk) begin
    upper1_q <= upper1;
    middle1_q <= middle1;
    lower1_q <= lower1;
    upper2_q <= upper2;
    middle2_q <= middle2;
    lower2_q <= lower2;
    wrap_q <= wrap1 ^ wrap2;
  end

  // Difference and magnitude
  // A wrapped square is 2^41 away from the exact product, which flips bit 41
  // of the first product.
  logic [41:0] first;
  logic [41:0] second;
  logic [41:0] difference;

  assign first = {upper1_q[27] ^ wrap_q, upper1_q[26:0], 14'd0} + {35'(middle1_q), 7'd0} + 42'(lower1_q);
  assign second = {upper2_q, 14'd0} + {35'(middle2_q), 7'd0} + 42'(lower2_q);
  assign difference = first - second;
  assign sign = difference[41];
  assign magnitude = sign ? (second - first) : difference;

endmodule
