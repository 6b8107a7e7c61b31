// Reset synchronizer: asynchronous active-low in, synchronous active-high out
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic rst_next
);

  logic stage1;
  logic stage2;
  logic rst_q;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    rst_q <= ~stage2;
  end

  assign rst = rst_q;
  assign rst_next = ~stage2;

endmodule
