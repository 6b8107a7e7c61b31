// Exact determinant dx1*dy2 - dx2*dy1: two products, then their difference
module det_mul (
  input  logic               clk,
  input  logic signed [20:0] dx1,
  input  logic signed [20:0] dx2,
  input  logic signed [20:0] dy1,
  input  logic signed [20:0] dy2,
  output logic signed [41:0] determinant
);

  // Every delta is within 2^20 - 1 of zero, so each product fits 41 bits
  logic signed [40:0] product1;
  logic signed [40:0] product2;

  always_ff @(posedge clk) begin
    product1 <= dx1 * dy2;
    product2 <= dx2 * dy1;
  end

  assign determinant = product1 - product2;

endmodule
