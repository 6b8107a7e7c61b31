// Per-triangle setup terms, shared by the left and right views.
// A vertex set arrives at most every second cycle, so each result register
// holds its value for both view slots, and the one FP multiplier takes
// dz1*fy2 in one cycle and dz2*fy1 in the next. Each result is loaded on the
// edge before the view pipe's left view first needs it. The record fields
// that pass through unchanged wait in a seven-entry queue, read through two
// pointers: one for the box stage and one for the output register P.
module setup_shared (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                freeze_q,
  input  logic                set_valid,
  input  logic [127:0]        set_v0,
  input  logic [127:0]        set_v1,
  input  logic [127:0]        set_v2,
  input  logic [15:0]         set_prim_id,
  input  logic [2:0]          set_flags,
  input  logic                shared_box_release,
  input  logic                shared_release,
  output logic signed [20:0]  shared_dy1,
  output logic signed [20:0]  shared_dy2,
  output logic [31:0]         shared_dz1,
  output logic [31:0]         shared_dz2,
  output logic [31:0]         shared_nx,
  output logic [15:0]         shared_prim_id,
  output logic [2:0]          shared_flags,
  output logic [35:0]         shared_box_y,
  output logic [59:0]         shared_y,
  output logic [31:0]         shared_z0,
  output logic [95:0]         shared_w,
  output logic                shared_busy
);

  localparam int ENTRIES = 7;

  // Vertex fields
  logic signed [19:0] y0;
  logic signed [19:0] y1;
  logic signed [19:0] y2;

  assign y0 = set_v0[59:40];
  assign y1 = set_v1[59:40];
  assign y2 = set_v2[59:40];

  // Stage valid bits
  logic [9:1] valid;
  logic       control_clk;

  clock_gate control_gate (
    .clk     (clk),
    .en      (~freeze_q | rst),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:1], set_valid};
    end
  end

  assign shared_busy = valid != '0;

  // One data clock per stage, running only when a triangle moves into it
  logic stage1_clk;
  logic z_add_clk;
  logic delta_clk;
  logic product1_clk;
  logic product2_clk;
  logic nx_align_clk;
  logic nx_add_clk;
  logic nx_clk;

  clock_gate stage1_gate (
    .clk     (clk),
    .en      ((~freeze_q & set_valid) | rst),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  clock_gate z_add_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[1]) | rst),
    .test_en (scan_en),
    .gclk    (z_add_clk)
  );

  clock_gate delta_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[2]) | rst),
    .test_en (scan_en),
    .gclk    (delta_clk)
  );

  clock_gate product1_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[5]) | rst),
    .test_en (scan_en),
    .gclk    (product1_clk)
  );

  clock_gate product2_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[6]) | rst),
    .test_en (scan_en),
    .gclk    (product2_clk)
  );

  clock_gate nx_align_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[7]) | rst),
    .test_en (scan_en),
    .gclk    (nx_align_clk)
  );

  clock_gate nx_add_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[8]) | rst),
    .test_en (scan_en),
    .gclk    (nx_add_clk)
  );

  clock_gate nx_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[9]) | rst),
    .test_en (scan_en),
    .gclk    (nx_clk)
  );

  // Stage 1: y deltas, z deltas aligned
  logic [31:0] z_difference1;
  logic [31:0] z_difference2;

  always_ff @(posedge stage1_clk) begin
    shared_dy1 <= y1 - y0;
    shared_dy2 <= y2 - y0;
  end

  fp_add z_subtract1 (
    .align_clk (stage1_clk),
    .add_clk   (z_add_clk),
    .a         (set_v1[91:60]),
    .b         ({~set_v0[91], set_v0[90:60]}),
    .sum       (z_difference1)
  );

  fp_add z_subtract2 (
    .align_clk (stage1_clk),
    .add_clk   (z_add_clk),
    .a         (set_v2[91:60]),
    .b         ({~set_v0[91], set_v0[90:60]}),
    .sum       (z_difference2)
  );

  // Stage 3: z deltas, and the y deltas as FP32
  // The y deltas are still held on this edge, because the next vertex set
  // loads them on the same edge at the earliest.
  logic [31:0] y_delta1;
  logic [31:0] y_delta2;
  logic [31:0] fy1;
  logic [31:0] fy2;

  int_to_fp #(.WIDTH(21), .SCALE(8)) y_convert1 (
    .value  (shared_dy1),
    .result (y_delta1)
  );

  int_to_fp #(.WIDTH(21), .SCALE(8)) y_convert2 (
    .value  (shared_dy2),
    .result (y_delta2)
  );

  always_ff @(posedge delta_clk) begin
    shared_dz1 <= z_difference1;
    shared_dz2 <= z_difference2;
    fy1 <= y_delta1;
    fy2 <= y_delta2;
  end

  // Stages 4 to 7: dz1*fy2 then dz2*fy1 through one multiplier
  logic        partial_clk;
  logic        sum_clk;
  logic [31:0] product;
  logic [31:0] product1;
  logic [31:0] product2;

  clock_gate partial_gate (
    .clk     (clk),
    .en      ((~freeze_q & (valid[3] | valid[4])) | rst),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  clock_gate sum_gate (
    .clk     (clk),
    .en      ((~freeze_q & (valid[4] | valid[5])) | rst),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  fp_mul shared_multiply (
    .partial_clk (partial_clk),
    .sum_clk     (sum_clk),
    .a           (valid[3] ? shared_dz1 : shared_dz2),
    .b           (valid[3] ? fy2 : fy1),
    .product     (product)
  );

  always_ff @(posedge product1_clk) begin
    product1 <= product;
  end

  always_ff @(posedge product2_clk) begin
    product2 <= product;
  end

  // Stages 8 to 10: nx
  logic [31:0] difference;

  fp_add nx_subtract (
    .align_clk (nx_align_clk),
    .add_clk   (nx_add_clk),
    .a         (product1),
    .b         ({~product2[31], product2[30:0]}),
    .sum       (difference)
  );

  always_ff @(posedge nx_clk) begin
    shared_nx <= difference;
  end

  // Pass-through fields, queued per triangle
  // A triangle's entry is read from the left view's box stage to the right
  // view's load into P, four cycles after the next triangle's box stage may
  // start, so the box stage reads through its own pointer, one entry ahead.
  logic [2:0] write_pointer;
  logic [2:0] box_pointer;
  logic [2:0] read_pointer;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_pointer <= '0;
      box_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (set_valid) begin
        write_pointer <= next_entry(write_pointer);
      end
      if (shared_box_release) begin
        box_pointer <= next_entry(box_pointer);
      end
      if (shared_release) begin
        read_pointer <= next_entry(read_pointer);
      end
    end
  end

  // Entry fields: prim_id, flags, y0..y2, z0 and w0..w2, lowest first
  logic [206:0] entry [ENTRIES];
  logic [206:0] incoming;
  logic [206:0] head;
  logic [206:0] box_head;

  assign incoming = {flush(set_v2[123:92]), flush(set_v1[123:92]), flush(set_v0[123:92]), flush(set_v0[91:60]),
                     set_v2[59:40], set_v1[59:40], set_v0[59:40], set_flags, set_prim_id};

  for (genvar index = 0; index < ENTRIES; index++) begin : queue
    logic         entry_clk;
    logic [206:0] stored;

    clock_gate entry_gate (
      .clk     (clk),
      .en      ((~freeze_q & set_valid & (write_pointer == 3'(index))) | rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[index] = stored;
  end

  // The pointers never pass the last entry, so pointer value 7 selects
  // entry 0 rather than reading past the end.
  always_comb begin
    head = entry[0];
    box_head = entry[0];
    for (int index = 1; index < ENTRIES; index++) begin
      if (read_pointer == 3'(index)) begin
        head = entry[index];
      end
      if (box_pointer == 3'(index)) begin
        box_head = entry[index];
      end
    end
  end

  assign shared_prim_id = head[15:0];
  assign shared_flags = head[18:16];
  assign shared_y = head[78:19];
  assign shared_z0 = head[110:79];
  assign shared_w = head[206:111];
  assign shared_box_y = {box_head[78:67], box_head[58:47], box_head[38:27]};

  // Gate rules
  // A stage register is clocked only on an advance that brings it a triangle,
  // or in reset. Scan shift forces the gates open through test_en, so the
  // rules are not checked while scan_en is high.
  stage1_loads_set: assert property (
    @(posedge stage1_clk) ~(rst | scan_en) |-> ~freeze_q & set_valid
  ) else $error("shared stage 1 clocked without a new vertex set");

  z_add_loads_set: assert property (
    @(posedge z_add_clk) ~(rst | scan_en) |-> ~freeze_q & valid[1]
  ) else $error("shared z add stage clocked while stage 1 is empty");

  delta_loads_set: assert property (
    @(posedge delta_clk) ~(rst | scan_en) |-> ~freeze_q & valid[2]
  ) else $error("shared delta register clocked while stage 2 is empty");

  product1_loads_set: assert property (
    @(posedge product1_clk) ~(rst | scan_en) |-> ~freeze_q & valid[5]
  ) else $error("first product register clocked while stage 5 is empty");

  product2_loads_set: assert property (
    @(posedge product2_clk) ~(rst | scan_en) |-> ~freeze_q & valid[6]
  ) else $error("second product register clocked while stage 6 is empty");

  nx_align_loads_set: assert property (
    @(posedge nx_align_clk) ~(rst | scan_en) |-> ~freeze_q & valid[7]
  ) else $error("nx align stage clocked while stage 7 is empty");

  nx_add_loads_set: assert property (
    @(posedge nx_add_clk) ~(rst | scan_en) |-> ~freeze_q & valid[8]
  ) else $error("nx add stage clocked while stage 8 is empty");

  nx_loads_set: assert property (
    @(posedge nx_clk) ~(rst | scan_en) |-> ~freeze_q & valid[9]
  ) else $error("nx register clocked while stage 9 is empty");

  partial_loads_set: assert property (
    @(posedge partial_clk) ~(rst | scan_en) |-> ~freeze_q & (valid[3] | valid[4])
  ) else $error("shared multiplier partial products clocked while stages 3 and 4 are empty");

  sum_loads_set: assert property (
    @(posedge sum_clk) ~(rst | scan_en) |-> ~freeze_q & (valid[4] | valid[5])
  ) else $error("shared multiplier sum clocked while stages 4 and 5 are empty");

  // Next queue entry
  function automatic logic [2:0] next_entry(logic [2:0] pointer);
    return (pointer == 3'(ENTRIES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Denormal to zero of the same sign
  function automatic logic [31:0] flush(logic [31:0] value);
    return (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
  endfunction

endmodule
