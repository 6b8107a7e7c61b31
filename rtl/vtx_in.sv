// Vertex port and write pipeline.
// A vertex accepted on edge a is registered at the pins (stage 1) and moves
// through stages 2 and 3. Stage 3 drives the write of both buffer copies on
// edge a+3, and stage 4 keeps the record one more cycle so that the select can
// still forward it to a primitive whose reads met the write.
module vtx_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_en,
  input  logic         freeze_q,
  input  logic         freeze_next,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [6:0]   vtx_slot,
  input  logic [127:0] vtx_data,

  output logic         stage2_valid,
  output logic [6:0]   stage2_slot,
  output logic         stage3_valid,
  output logic [6:0]   stage3_slot,
  output logic [127:0] stage3_data,
  output logic [127:0] stage4_data
);

  logic         advance;
  logic         accept;
  logic         stage1_valid;
  logic [6:0]   stage1_slot;
  logic [127:0] stage1_data;
  logic [127:0] stage2_data;

  logic clk_control;
  logic clk_stage2;
  logic clk_stage3;
  logic clk_stage4;

  // Ready flop on the free-running clock
  always_ff @(posedge clk) begin
    vtx_ready <= ~rst_next & ~freeze_next;
  end

  assign accept = vtx_valid & vtx_ready;
  assign advance = ~freeze_q | rst;

  // Clock gates of the freeze group
  clock_gate gate_control (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clk_control)
  );

  clock_gate gate_stage2 (
    .clk     (clk),
    .en      ((~freeze_q & stage1_valid) | rst),
    .test_en (scan_en),
    .gclk    (clk_stage2)
  );

  clock_gate gate_stage3 (
    .clk     (clk),
    .en      ((~freeze_q & stage2_valid) | rst),
    .test_en (scan_en),
    .gclk    (clk_stage3)
  );

  clock_gate gate_stage4 (
    .clk     (clk),
    .en      ((~freeze_q & stage3_valid) | rst),
    .test_en (scan_en),
    .gclk    (clk_stage4)
  );

  // Valid bits
  always_ff @(posedge clk_control) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Pin register
  always_ff @(posedge clk_control) begin
    stage1_slot <= vtx_slot;
    stage1_data <= vtx_data;
  end

  // Write pipeline
  always_ff @(posedge clk_stage2) begin
    stage2_slot <= stage1_slot;
    stage2_data <= stage1_data;
  end

  always_ff @(posedge clk_stage3) begin
    stage3_slot <= stage2_slot;
    stage3_data <= stage2_data;
  end

  // Stage 4 needs no valid or slot of its own, because the select registers
  // its match against stage 3 a cycle ahead.
  always_ff @(posedge clk_stage4) begin
    stage4_data <= stage3_data;
  end

endmodule
