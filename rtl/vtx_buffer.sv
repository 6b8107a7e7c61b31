// Vertex buffer: copies A and B of all 128 vertex records.
// Every write goes into both copies. Copy A serves v0 and v2, and copy B
// serves v1. A read of the address that is written on the same edge is
// dropped, because the macro leaves its data undefined. The select then
// forwards that vertex from the write pipeline in place of the read data.
module vtx_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         freeze_q,

  input  logic         write_en,
  input  logic [6:0]   write_addr,
  input  logic [127:0] write_data,

  input  logic         read_a_en,
  input  logic [6:0]   read_a_addr,
  output logic [127:0] read_a_data,
  input  logic         read_b_en,
  input  logic [6:0]   read_b_addr,
  output logic [127:0] read_b_data
);

  logic clk_memory;
  logic read_a_go;
  logic read_b_go;

  clock_gate gate_memory (
    .clk     (clk),
    .en      (~freeze_q | rst),
    .test_en (scan_en),
    .gclk    (clk_memory)
  );

  // Drop reads that meet a write
  assign read_a_go = read_a_en & ~(write_en & (write_addr == read_a_addr));
  assign read_b_go = read_b_en & ~(write_en & (write_addr == read_b_addr));

  // Copy A
  sram_2p_128x64 copy_a_low (
    .clk        (clk_memory),
    .read_en    (read_a_go),
    .read_addr  (read_a_addr),
    .read_data  (read_a_data[63:0]),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[63:0])
  );

  sram_2p_128x64 copy_a_high (
    .clk        (clk_memory),
    .read_en    (read_a_go),
    .read_addr  (read_a_addr),
    .read_data  (read_a_data[127:64]),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[127:64])
  );

  // Copy B
  sram_2p_128x64 copy_b_low (
    .clk        (clk_memory),
    .read_en    (read_b_go),
    .read_addr  (read_b_addr),
    .read_data  (read_b_data[63:0]),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[63:0])
  );

  sram_2p_128x64 copy_b_high (
    .clk        (clk_memory),
    .read_en    (read_b_go),
    .read_addr  (read_b_addr),
    .read_data  (read_b_data[127:64]),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[127:64])
  );

endmodule
