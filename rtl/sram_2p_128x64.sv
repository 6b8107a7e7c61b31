// Two-port 128 x 64 SRAM: one fakeregfile_128x64 with a clock gate on each
// port. Each gate passes only the edges on which its port is scheduled, so
// the macro's read and write clock pins toggle only when that port may be
// used. The gates are the only gate level between the clock tree and the
// macro's clock pins.
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        read_clock_en,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_clock_en,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  clock_gate read_gate (
    .clk     (clk),
    .en      (read_clock_en),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  clock_gate write_gate (
    .clk     (clk),
    .en      (write_clock_en),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 macro (
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
