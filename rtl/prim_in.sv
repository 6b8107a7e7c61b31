// Primitive port and read sequencing.
// A primitive accepted on edge p is registered at the pins and reads v0 from
// copy A and v1 from copy B on edge p+1, then moves to the second read stage
// and reads v2 from copy A on edge p+2. The ready flop admits at most one
// primitive every two freeze-group advances.
module prim_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        scan_en,
  input  logic        freeze_q,
  input  logic        freeze_next,
  input  logic        admit_next,

  input  logic        prim_valid,
  output logic        prim_ready,
  input  logic [39:0] prim_data,

  output logic        first_valid,
  output logic [6:0]  first_slot0,
  output logic [6:0]  first_slot1,
  output logic        second_valid,
  output logic [6:0]  second_slot2,
  output logic [15:0] second_prim_id,
  output logic [2:0]  second_flags,

  output logic        read_a_en,
  output logic [6:0]  read_a_addr,
  output logic        read_b_en,
  output logic [6:0]  read_b_addr,

  output logic        prim_busy
);

  logic        accept;
  logic        first_held;
  logic [39:0] first_data;

  logic clk_control;
  logic clk_second;

  assign accept = prim_valid & prim_ready;

  // A primitive stays in the pin register across a freeze, and the next one
  // may only come on the advance after its first read. So ready also waits
  // while a frozen primitive sits there, not just on the edge after an accept.
  assign first_held = accept | (first_valid & freeze_q & ~rst);

  always_ff @(posedge clk) begin
    prim_ready <= ~rst_next & ~freeze_next & admit_next & ~first_held;
  end

  // Clock gates of the freeze group
  clock_gate gate_control (
    .clk     (clk),
    .en      (~freeze_q | rst),
    .test_en (scan_en),
    .gclk    (clk_control)
  );

  clock_gate gate_second (
    .clk     (clk),
    .en      ((~freeze_q & first_valid) | rst),
    .test_en (scan_en),
    .gclk    (clk_second)
  );

  // Valid bits
  always_ff @(posedge clk_control) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= accept;
      second_valid <= first_valid;
    end
  end

  // Pin register, first read stage
  always_ff @(posedge clk_control) begin
    first_data <= prim_data;
  end

  assign first_slot0 = first_data[6:0];
  assign first_slot1 = first_data[13:7];

  // Second read stage
  always_ff @(posedge clk_second) begin
    second_slot2 <= first_data[20:14];
    second_prim_id <= first_data[36:21];
    second_flags <= first_data[39:37];
  end

  // Read ports
  // The first and second read stages are never valid together, so one select
  // bit picks the address of copy A.
  assign read_a_en = first_valid | second_valid;
  assign read_a_addr = second_valid ? second_slot2 : first_slot0;
  assign read_b_en = first_valid;
  assign read_b_addr = first_slot1;

  assign prim_busy = first_valid | second_valid;

endmodule
