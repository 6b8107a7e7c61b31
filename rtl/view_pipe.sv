// Per-view setup pipe: the left view of a vertex set enters one cycle and
// the right view the next, and both run through the same thirteen stages to
// the output register P. The determinant feeds the cull decision and the
// reciprocal, the x deltas feed ny, and P gets the depth gradients, the
// clipped bounding box and the queued triangle fields. A view whose clipped
// box is empty is culled in P. The left record of a vertex set registered on
// edge n is in P after edge n + 13.
module view_pipe (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               freeze_early_q,
  input  logic               freeze_late_q,
  input  logic [196:0]       cfg,
  input  logic               set_valid,
  input  logic [127:0]       set_v0,
  input  logic [127:0]       set_v1,
  input  logic [127:0]       set_v2,
  input  logic signed [20:0] shared_dy1,
  input  logic signed [20:0] shared_dy2,
  input  logic [31:0]        shared_dz1,
  input  logic [31:0]        shared_dz2,
  input  logic [31:0]        shared_nx,
  input  logic [15:0]        shared_prim_id,
  input  logic [2:0]         shared_flags,
  input  logic [35:0]        shared_box_y,
  input  logic [59:0]        shared_y,
  input  logic [31:0]        shared_z0,
  input  logic [95:0]        shared_w,
  input  logic               shared_busy,
  output logic               shared_box_release,
  output logic               shared_release,
  output logic               rec_valid,
  output logic               rec_culled,
  output logic [383:0]       rec_data,
  output logic               pipe_busy
);

  // Stage valid bits, 1 to 12, and the right view waiting to enter
  // Stages 1 to 6 and their gates take the early freeze copy, stages 7 to 13
  // the late one, so that each copy sits beside its own group of gates.
  logic        control_clk;
  logic        right_pending;
  logic [12:1] valid;
  logic [13:1] stage_freeze;

  assign stage_freeze[6:1] = {6{freeze_early_q}};
  assign stage_freeze[13:7] = {7{freeze_late_q}};

  clock_gate control_gate (
    .clk     (clk),
    .en      (~freeze_early_q | rst),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      right_pending <= 1'b0;
      valid <= '0;
      rec_valid <= 1'b0;
    end else begin
      right_pending <= set_valid;
      valid <= {valid[11:1], set_valid | right_pending};
      rec_valid <= valid[12];
    end
  end

  assign pipe_busy = right_pending | (valid != '0) | rec_valid | shared_busy;

  // One data clock per stage, running only when a view moves into it
  logic [13:1] stage_clk;
  logic        hold_clk;

  clock_gate hold_gate (
    .clk     (clk),
    .en      ((~freeze_early_q & set_valid) | rst),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  clock_gate stage1_gate (
    .clk     (clk),
    .en      ((~stage_freeze[1] & (set_valid | right_pending)) | rst),
    .test_en (scan_en),
    .gclk    (stage_clk[1])
  );

  for (genvar stage = 2; stage <= 13; stage++) begin : data_gates
    clock_gate stage_gate (
      .clk     (clk),
      .en      ((~stage_freeze[stage] & valid[stage - 1]) | rst),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // Gate rules
  // A data register is clocked only on an advance that moves a view into it,
  // or in reset, which opens every gate. Scan shift forces the gates open
  // through test_en, so the rules are not checked while scan_en is high. The
  // two freeze copies must agree on every edge, or the stages would slip.
  hold_loads_new_set: assert property (
    @(posedge hold_clk) ~(rst | scan_en) |-> ~freeze_early_q & set_valid
  ) else $error("right view x hold register clocked without a new vertex set");

  stage1_loads_view: assert property (
    @(posedge stage_clk[1]) ~(rst | scan_en) |-> ~freeze_early_q & (set_valid | right_pending)
  ) else $error("view pipe stage 1 clocked without a view entering");

  for (genvar stage = 2; stage <= 13; stage++) begin : gate_rules
    stage_loads_view: assert property (
      @(posedge stage_clk[stage]) ~(rst | scan_en) |-> ~stage_freeze[stage] & valid[stage - 1]
    ) else $error("view pipe stage %0d clocked while stage %0d is empty", stage, stage - 1);
  end

  freeze_copies_agree: assert property (
    @(posedge clk) ~(rst | scan_en) |-> freeze_early_q == freeze_late_q
  ) else $error("view pipe freeze copies differ");

  // Right view x, held for the cycle after the vertex set
  logic [59:0] right_x;

  always_ff @(posedge hold_clk) begin
    right_x <= {offset_x(set_v2), offset_x(set_v1), offset_x(set_v0)};
  end

  // Stage 1: x of the view and its deltas
  logic [59:0]        entry_x;
  logic               view1_q;
  logic signed [20:0] dx1_q;
  logic signed [20:0] dx2_q;

  assign entry_x = right_pending ? right_x : {set_v2[19:0], set_v1[19:0], set_v0[19:0]};

  always_ff @(posedge stage_clk[1]) begin
    view1_q <= right_pending;
    dx1_q <= delta(entry_x[39:20], entry_x[19:0]);
    dx2_q <= delta(entry_x[59:40], entry_x[19:0]);
  end

  // X store
  // Each view's x is written once, on the advance that moves it into stage 1,
  // into the entry that the pointer names, and read 11 advances later by the
  // box stage and 12 later by P. The pointer turns on every advance, with or
  // without a view entering, so a view's entry follows from its age alone and
  // twelve entries cover the line. P reads the entry that is being written on
  // the same edge, which is safe because it takes the old value.
  localparam int X_ENTRIES = 12;

  // The entries are a packed array, because an unpacked one with twelve
  // write clocks is read as a memory that maps to no cell.
  logic [X_ENTRIES-1:0]       x_pointer;
  logic [X_ENTRIES-1:0]       x_box_select;
  logic [X_ENTRIES-1:0]       x_entry_clk;
  logic [X_ENTRIES-1:0][59:0] x_entry;
  logic [59:0]                x_box;
  logic [59:0]                x_out;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      x_pointer <= X_ENTRIES'(1);
    end else begin
      x_pointer <= {x_pointer[X_ENTRIES-2:0], x_pointer[X_ENTRIES-1]};
    end
  end

  for (genvar entry = 0; entry < X_ENTRIES; entry++) begin : x_store
    clock_gate entry_gate (
      .clk     (clk),
      .en      ((~stage_freeze[1] & (set_valid | right_pending) & x_pointer[entry]) | rst),
      .test_en (scan_en),
      .gclk    (x_entry_clk[entry])
    );

    always_ff @(posedge x_entry_clk[entry]) begin
      x_entry[entry] <= entry_x;
    end
  end

  // Reads, one-hot AND-OR
  assign x_box_select = {x_pointer[X_ENTRIES-2:0], x_pointer[X_ENTRIES-1]};

  always_comb begin
    x_box = '0;
    x_out = '0;
    for (int entry = 0; entry < X_ENTRIES; entry++) begin
      x_box |= {60{x_box_select[entry]}} & x_entry[entry];
      x_out |= {60{x_pointer[entry]}} & x_entry[entry];
    end
  end

  for (genvar entry = 0; entry < X_ENTRIES; entry++) begin : x_store_rules
    entry_loads_view: assert property (
      @(posedge x_entry_clk[entry]) ~(rst | scan_en) |-> ~stage_freeze[1] & (set_valid | right_pending) & x_pointer[entry]
    ) else $error("x store entry %0d clocked without a view entering on its turn", entry);
  end

  // Stage 2: determinant partial products
  logic               view2_q;
  logic signed [20:0] dx1_2_q;
  logic signed [20:0] dx2_2_q;
  logic               determinant_sign;
  logic [41:0]        determinant_magnitude;

  det_mul determinant_multiply (
    .clk       (stage_clk[2]),
    .dx1       (dx1_q),
    .dx2       (dx2_q),
    .dy1       (shared_dy1),
    .dy2       (shared_dy2),
    .sign      (determinant_sign),
    .magnitude (determinant_magnitude)
  );

  always_ff @(posedge stage_clk[2]) begin
    view2_q <= view1_q;
    dx1_2_q <= dx1_q;
    dx2_2_q <= dx2_q;
  end

  // Stage 3: determinant as sign and magnitude, x deltas as FP32
  logic        view3_q;
  logic        sign3_q;
  logic [41:0] magnitude3_q;
  logic [31:0] fx1;
  logic [31:0] fx2;
  logic [31:0] fx1_q;
  logic [31:0] fx2_q;

  int_to_fp #(.WIDTH(21), .SCALE(8)) x_convert1 (
    .value  (dx1_2_q),
    .result (fx1)
  );

  int_to_fp #(.WIDTH(21), .SCALE(8)) x_convert2 (
    .value  (dx2_2_q),
    .result (fx2)
  );

  always_ff @(posedge stage_clk[3]) begin
    view3_q <= view2_q;
    sign3_q <= determinant_sign;
    magnitude3_q <= determinant_magnitude;
    fx1_q <= fx1;
    fx2_q <= fx2;
  end

  // Stage 4: facing and culls, area normalized, ny partial products
  logic        zero_area;
  logic        positive;
  logic        front;
  logic        culled;
  logic        view4_q;
  logic        front4_q;
  logic        culled4_q;
  logic [31:0] area;
  logic [31:0] ny_product1;
  logic [31:0] ny_product2;

  assign zero_area = magnitude3_q == '0;
  assign positive = ~zero_area & ~sign3_q;
  assign front = ~zero_area & (positive == cfg[196]);
  assign culled = zero_area | (~front & cfg[194]) | (front & cfg[195]);

  det_to_fp area_convert (
    .clk       (stage_clk[4]),
    .sign      (sign3_q),
    .magnitude (magnitude3_q),
    .result    (area)
  );

  fp_mul ny_multiply1 (
    .partial_clk (stage_clk[4]),
    .sum_clk     (stage_clk[5]),
    .a           (shared_dz2),
    .b           (fx1_q),
    .product     (ny_product1)
  );

  fp_mul ny_multiply2 (
    .partial_clk (stage_clk[4]),
    .sum_clk     (stage_clk[5]),
    .a           (shared_dz1),
    .b           (fx2_q),
    .product     (ny_product2)
  );

  always_ff @(posedge stage_clk[4]) begin
    view4_q <= view3_q;
    front4_q <= front;
    culled4_q <= culled;
  end

  // Stage 5: area as FP32, ny products summed
  logic        view5_q;
  logic        front5_q;
  logic        culled5_q;
  logic [31:0] area_q;

  always_ff @(posedge stage_clk[5]) begin
    view5_q <= view4_q;
    front5_q <= front4_q;
    culled5_q <= culled4_q;
    area_q <= area;
  end

  // Stages 6 to 10: reciprocal and ny
  logic [31:0] reciprocal;
  logic [31:0] ny;
  logic        view6_q;
  logic        view7_q;
  logic        view8_q;
  logic        view9_q;
  logic        view10_q;
  logic        front6_q;
  logic        front7_q;
  logic        front8_q;
  logic        front9_q;
  logic        front10_q;
  logic        culled6_q;
  logic        culled7_q;
  logic        culled8_q;
  logic        culled9_q;
  logic        culled10_q;
  logic [31:0] ny_product1_q;
  logic [31:0] ny_product2_q;
  logic [31:0] ny9_q;
  logic [31:0] ny10_q;
  logic [31:0] reciprocal_q;

  fp_recip area_reciprocal (
    .estimate_clk   (stage_clk[6]),
    .correction_clk (stage_clk[7]),
    .newton_clk     (stage_clk[8]),
    .refine_clk     (stage_clk[9]),
    .a              (area_q),
    .result         (reciprocal)
  );

  fp_add ny_subtract (
    .align_clk (stage_clk[7]),
    .add_clk   (stage_clk[8]),
    .a         (ny_product1_q),
    .b         ({~ny_product2_q[31], ny_product2_q[30:0]}),
    .sum       (ny)
  );

  always_ff @(posedge stage_clk[6]) begin
    view6_q <= view5_q;
    front6_q <= front5_q;
    culled6_q <= culled5_q;
    ny_product1_q <= ny_product1;
    ny_product2_q <= ny_product2;
  end

  always_ff @(posedge stage_clk[7]) begin
    view7_q <= view6_q;
    front7_q <= front6_q;
    culled7_q <= culled6_q;
  end

  always_ff @(posedge stage_clk[8]) begin
    view8_q <= view7_q;
    front8_q <= front7_q;
    culled8_q <= culled7_q;
  end

  always_ff @(posedge stage_clk[9]) begin
    view9_q <= view8_q;
    front9_q <= front8_q;
    culled9_q <= culled8_q;
    ny9_q <= ny;
  end

  always_ff @(posedge stage_clk[10]) begin
    view10_q <= view9_q;
    front10_q <= front9_q;
    culled10_q <= culled9_q;
    ny10_q <= ny9_q;
    reciprocal_q <= reciprocal;
  end

  // Stages 11 and 12: depth gradients, vertex extents and clip rectangle
  logic        view11_q;
  logic        view12_q;
  logic        front11_q;
  logic        front12_q;
  logic        culled11_q;
  logic        culled12_q;
  logic [31:0] dzdx;
  logic [31:0] dzdy;

  fp_mul dzdx_multiply (
    .partial_clk (stage_clk[11]),
    .sum_clk     (stage_clk[12]),
    .a           (shared_nx),
    .b           (reciprocal_q),
    .product     (dzdx)
  );

  fp_mul dzdy_multiply (
    .partial_clk (stage_clk[11]),
    .sum_clk     (stage_clk[12]),
    .a           (ny10_q),
    .b           (reciprocal_q),
    .product     (dzdy)
  );

  always_ff @(posedge stage_clk[11]) begin
    view11_q <= view10_q;
    front11_q <= front10_q;
    culled11_q <= culled10_q;
  end

  assign shared_box_release = valid[11] & view11_q;
  assign shared_release = valid[12] & view12_q;

  // Clip rectangle of this view: viewport, and scissor when enabled
  logic [95:0] view_cfg;
  logic        scissor;
  logic [11:0] clip_xmin;
  logic [11:0] clip_ymin;
  logic [11:0] clip_xmax;
  logic [11:0] clip_ymax;

  assign view_cfg = view11_q ? cfg[191:96] : cfg[95:0];
  assign scissor = view11_q ? cfg[193] : cfg[192];
  assign clip_xmin = scissor ? larger(view_cfg[11:0], view_cfg[59:48]) : view_cfg[11:0];
  assign clip_ymin = scissor ? larger(view_cfg[23:12], view_cfg[71:60]) : view_cfg[23:12];
  assign clip_xmax = scissor ? smaller(view_cfg[35:24], view_cfg[83:72]) : view_cfg[35:24];
  assign clip_ymax = scissor ? smaller(view_cfg[47:36], view_cfg[95:84]) : view_cfg[47:36];

  // Vertex extents in whole pixels
  logic [11:0] vertex_xmin_q;
  logic [11:0] vertex_ymin_q;
  logic [11:0] vertex_xmax_q;
  logic [11:0] vertex_ymax_q;
  logic [11:0] clip_xmin_q;
  logic [11:0] clip_ymin_q;
  logic [11:0] clip_xmax_q;
  logic [11:0] clip_ymax_q;

  always_ff @(posedge stage_clk[12]) begin
    view12_q <= view11_q;
    front12_q <= front11_q;
    culled12_q <= culled11_q;
    vertex_xmin_q <= smaller(smaller(x_box[19:8], x_box[39:28]), x_box[59:48]);
    vertex_xmax_q <= larger(larger(x_box[19:8], x_box[39:28]), x_box[59:48]);
    vertex_ymin_q <= smaller(smaller(shared_box_y[11:0], shared_box_y[23:12]), shared_box_y[35:24]);
    vertex_ymax_q <= larger(larger(shared_box_y[11:0], shared_box_y[23:12]), shared_box_y[35:24]);
    clip_xmin_q <= clip_xmin;
    clip_ymin_q <= clip_ymin;
    clip_xmax_q <= clip_xmax;
    clip_ymax_q <= clip_ymax;
  end

  // Stage 13: clipped box, empty test and record in P
  // The clipped box is empty when the larger minimum passes the smaller
  // maximum on either axis, which is exactly when one of the four pairs of
  // registered bounds below is empty. Taken so, the test runs beside the
  // clip instead of after it, and P's culled flag gets one compare level.
  logic [11:0] box_xmin;
  logic [11:0] box_ymin;
  logic [11:0] box_xmax;
  logic [11:0] box_ymax;
  logic [3:0]  pair_empty;
  logic        box_is_empty;

  assign box_xmin = larger(vertex_xmin_q, clip_xmin_q);
  assign box_xmax = smaller(vertex_xmax_q, clip_xmax_q);
  assign box_ymin = larger(vertex_ymin_q, clip_ymin_q);
  assign box_ymax = smaller(vertex_ymax_q, clip_ymax_q);

  box_empty vertex_test (
    .xmin  (vertex_xmin_q),
    .ymin  (vertex_ymin_q),
    .xmax  (vertex_xmax_q),
    .ymax  (vertex_ymax_q),
    .empty (pair_empty[0])
  );

  box_empty clip_test (
    .xmin  (clip_xmin_q),
    .ymin  (clip_ymin_q),
    .xmax  (clip_xmax_q),
    .ymax  (clip_ymax_q),
    .empty (pair_empty[1])
  );

  box_empty vertex_clip_test (
    .xmin  (vertex_xmin_q),
    .ymin  (vertex_ymin_q),
    .xmax  (clip_xmax_q),
    .ymax  (clip_ymax_q),
    .empty (pair_empty[2])
  );

  box_empty clip_vertex_test (
    .xmin  (clip_xmin_q),
    .ymin  (clip_ymin_q),
    .xmax  (vertex_xmax_q),
    .ymax  (vertex_ymax_q),
    .empty (pair_empty[3])
  );

  assign box_is_empty = pair_empty != '0;

  always_ff @(posedge stage_clk[13]) begin
    rec_culled <= culled12_q | box_is_empty;
    rec_data <= {box_ymax, box_xmax, box_ymin, box_xmin, shared_w, dzdy, dzdx, shared_z0,
                 shared_y[59:40], x_out[59:40], shared_y[39:20], x_out[39:20], shared_y[19:0], x_out[19:0],
                 3'b000, front12_q, shared_flags, view12_q, shared_prim_id};
  end

  // Right view x: x + x_offset, clamped to 20 bits
  function automatic logic [19:0] offset_x(logic [127:0] vertex);
    logic [20:0] total;
    total = {vertex[19], vertex[19:0]} + {vertex[39], vertex[39:20]};
    if (total[20] == total[19]) begin
      return total[19:0];
    end
    return total[20] ? 20'h80000 : 20'h7FFFF;
  endfunction

  // Difference of two 20-bit coordinates, exact in 21 bits
  function automatic logic [20:0] delta(logic [19:0] minuend, logic [19:0] subtrahend);
    return {minuend[19], minuend} - {subtrahend[19], subtrahend};
  endfunction

  // Signed 12-bit larger and smaller
  function automatic logic [11:0] larger(logic [11:0] first, logic [11:0] second);
    return (first[11] != second[11]) ? (first[11] ? second : first) : ((first > second) ? first : second);
  endfunction

  function automatic logic [11:0] smaller(logic [11:0] first, logic [11:0] second);
    return (first[11] != second[11]) ? (first[11] ? first : second) : ((first < second) ? first : second);
  endfunction

endmodule
