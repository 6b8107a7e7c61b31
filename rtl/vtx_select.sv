// Vertex select: forms the vertex set of a primitive from the buffer reads.
// The slots of each read are compared a cycle ahead with the write pipeline,
// and the registered selects pick the youngest record still in flight (stage 3
// before stage 4) over the SRAM data, so the read path gains one AND-OR level.
// v0 and v1 are registered on edge p+2 and join v2 in the vertex set on p+3.
module vtx_select (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         freeze_q,

  input  logic         first_valid,
  input  logic [6:0]   first_slot0,
  input  logic [6:0]   first_slot1,
  input  logic         second_valid,
  input  logic [6:0]   second_slot2,
  input  logic [15:0]  second_prim_id,
  input  logic [2:0]   second_flags,
  input  logic         prim_busy,

  input  logic         stage2_valid,
  input  logic [6:0]   stage2_slot,
  input  logic         stage3_valid,
  input  logic [6:0]   stage3_slot,
  input  logic [127:0] stage3_data,
  input  logic [127:0] stage4_data,

  input  logic [127:0] read_a_data,
  input  logic [127:0] read_b_data,

  output logic         set_valid,
  output logic [127:0] set_v0,
  output logic [127:0] set_v1,
  output logic [127:0] set_v2,
  output logic [15:0]  set_prim_id,
  output logic [2:0]   set_flags,
  output logic         front_busy
);

  logic         v0_in_stage2;
  logic         v0_in_stage3;
  logic         v1_in_stage2;
  logic         v1_in_stage3;
  logic         v2_in_stage3;

  logic         v0_from_stage3;
  logic         v0_from_stage4;
  logic         v0_from_memory;
  logic         v1_from_stage3;
  logic         v1_from_stage4;
  logic         v1_from_memory;
  logic         v2_from_stage4;

  logic [127:0] v0_forward;
  logic [127:0] v1_forward;
  logic [127:0] v2_forward;

  logic         middle_valid;
  logic [127:0] middle_v0;
  logic [127:0] middle_v1;
  logic [15:0]  middle_prim_id;
  logic [2:0]   middle_flags;

  logic clk_control;
  logic clk_first;
  logic clk_second;
  logic clk_middle;

  // Clock gates of the freeze group
  clock_gate gate_control (
    .clk     (clk),
    .en      (~freeze_q | rst),
    .test_en (scan_en),
    .gclk    (clk_control)
  );

  clock_gate gate_first (
    .clk     (clk),
    .en      ((~freeze_q & first_valid) | rst),
    .test_en (scan_en),
    .gclk    (clk_first)
  );

  clock_gate gate_second (
    .clk     (clk),
    .en      ((~freeze_q & second_valid) | rst),
    .test_en (scan_en),
    .gclk    (clk_second)
  );

  clock_gate gate_middle (
    .clk     (clk),
    .en      ((~freeze_q & middle_valid) | rst),
    .test_en (scan_en),
    .gclk    (clk_middle)
  );

  // Slot compares, one cycle before the capture. Stages 2 and 3 now hold
  // what stages 3 and 4 will hold while the read data arrive.
  assign v0_in_stage2 = stage2_valid & (stage2_slot == first_slot0);
  assign v0_in_stage3 = stage3_valid & (stage3_slot == first_slot0);
  assign v1_in_stage2 = stage2_valid & (stage2_slot == first_slot1);
  assign v1_in_stage3 = stage3_valid & (stage3_slot == first_slot1);

  // For v2 only stage 4 counts: stage 3 then holds a vertex accepted on the
  // primitive's own edge, which is younger than the primitive.
  assign v2_in_stage3 = stage3_valid & (stage3_slot == second_slot2);

  // Registered selects for v0 and v1
  always_ff @(posedge clk_first) begin
    v0_from_stage3 <= v0_in_stage2;
    v0_from_stage4 <= ~v0_in_stage2 & v0_in_stage3;
    v1_from_stage3 <= v1_in_stage2;
    v1_from_stage4 <= ~v1_in_stage2 & v1_in_stage3;
  end

  assign v0_from_memory = ~(v0_from_stage3 | v0_from_stage4);
  assign v1_from_memory = ~(v1_from_stage3 | v1_from_stage4);

  // Forwarded records, zero where the SRAM data are taken
  assign v0_forward = ({128{v0_from_stage3}} & stage3_data) | ({128{v0_from_stage4}} & stage4_data);
  assign v1_forward = ({128{v1_from_stage3}} & stage3_data) | ({128{v1_from_stage4}} & stage4_data);

  // v0 and v1 registered, select for v2
  always_ff @(posedge clk_second) begin
    middle_v0 <= ({128{v0_from_memory}} & read_a_data) | v0_forward;
    middle_v1 <= ({128{v1_from_memory}} & read_b_data) | v1_forward;
    middle_prim_id <= second_prim_id;
    middle_flags <= second_flags;
    v2_from_stage4 <= v2_in_stage3;
  end

  assign v2_forward = {128{v2_from_stage4}} & stage4_data;

  // Vertex set
  always_ff @(posedge clk_middle) begin
    set_v0 <= middle_v0;
    set_v1 <= middle_v1;
    set_v2 <= ({128{~v2_from_stage4}} & read_a_data) | v2_forward;
    set_prim_id <= middle_prim_id;
    set_flags <= middle_flags;
  end

  // Valid bits
  always_ff @(posedge clk_control) begin
    if (rst) begin
      middle_valid <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      middle_valid <= second_valid;
      set_valid <= middle_valid;
    end
  end

  assign front_busy = prim_busy | middle_valid | set_valid;

endmodule
