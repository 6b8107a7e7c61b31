// Vertex buffer: copies A and B of all 128 vertex records.
// Every write goes into both copies. Copy A serves v0 and v2, and copy B
// serves v1. A read of the address that is written on the same edge is
// dropped, because the macro leaves its data undefined. The select then
// forwards that vertex from the write pipeline in place of the read data.
// Each SRAM port has its own clock gate in the freeze group. Its enable is the
// port's scheduled access from the schedule's registers (a primitive in the
// first or second read stage for copy A, in the first for copy B, a vertex in
// write stage 3 for the writes) while the block is not frozen, or the reset.
// A read that meets a write still gets its clock edge, with its read enable
// low, so the gate enable does not wait for the address compare.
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

  logic read_a_clock_en;
  logic read_b_clock_en;
  logic write_clock_en;
  logic read_a_go;
  logic read_b_go;

  assign read_a_clock_en = (~freeze_q & read_a_en) | rst;
  assign read_b_clock_en = (~freeze_q & read_b_en) | rst;
  assign write_clock_en = (~freeze_q & write_en) | rst;

  // Drop reads that meet a write
  assign read_a_go = read_a_en & ~(write_en & (write_addr == read_a_addr));
  assign read_b_go = read_b_en & ~(write_en & (write_addr == read_b_addr));

  // Copy A
  sram_2p_128x64 copy_a_low (
    .clk            (clk),
    .test_en        (scan_en),
    .read_clock_en  (read_a_clock_en),
    .read_en        (read_a_go),
    .read_addr      (read_a_addr),
    .read_data      (read_a_data[63:0]),
    .write_clock_en (write_clock_en),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .write_data     (write_data[63:0])
  );

  sram_2p_128x64 copy_a_high (
    .clk            (clk),
    .test_en        (scan_en),
    .read_clock_en  (read_a_clock_en),
    .read_en        (read_a_go),
    .read_addr      (read_a_addr),
    .read_data      (read_a_data[127:64]),
    .write_clock_en (write_clock_en),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .write_data     (write_data[127:64])
  );

  // Copy B
  sram_2p_128x64 copy_b_low (
    .clk            (clk),
    .test_en        (scan_en),
    .read_clock_en  (read_b_clock_en),
    .read_en        (read_b_go),
    .read_addr      (read_b_addr),
    .read_data      (read_b_data[63:0]),
    .write_clock_en (write_clock_en),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .write_data     (write_data[63:0])
  );

  sram_2p_128x64 copy_b_high (
    .clk            (clk),
    .test_en        (scan_en),
    .read_clock_en  (read_b_clock_en),
    .read_en        (read_b_go),
    .read_addr      (read_b_addr),
    .read_data      (read_b_data[127:64]),
    .write_clock_en (write_clock_en),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .write_data     (write_data[127:64])
  );

endmodule
