// A two-bit counter under the block's top name, for the candidate listing's bad-netlist case
module tsu (clk, rst_n, count);
  input clk;
  input rst_n;
  output [1:0] count;
  wire low_next;
  wire high_next;
  wire low_reset;
  wire high_reset;

  INVx1_ASAP7_75t_R flip (.A(count[0]), .Y(low_next));
  XOR2xp5_ASAP7_75t_R carry (.A(count[0]), .B(count[1]), .Y(high_next));
  AND2x2_ASAP7_75t_R low_gate (.A(low_next), .B(rst_n), .Y(low_reset));
  AND2x2_ASAP7_75t_R high_gate (.A(high_next), .B(rst_n), .Y(high_reset));
  DFFHQNx1_ASAP7_75t_R low_bit (.CLK(clk), .D(low_reset), .QN(count[0]));
  DFFHQNx1_ASAP7_75t_R high_bit (.CLK(clk), .D(high_reset), .QN(count[1]));
endmodule
