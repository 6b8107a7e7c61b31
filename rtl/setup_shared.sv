// Per-triangle setup terms, shared by the left and right views.
// A vertex set arrives at most every second cycle, so each result register
// holds its value for both view slots, and the one FP multiplier forms
// dz1*fy2 in the first cycle and dz2*fy1 in the second. The record fields
// that pass through unchanged wait in a five-entry queue until the right
// view of their triangle is loaded into the output register.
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
  input  logic                shared_release,
  output logic signed [20:0]  shared_dy1,
  output logic signed [20:0]  shared_dy2,
  output logic [31:0]         shared_dz1,
  output logic [31:0]         shared_dz2,
  output logic [31:0]         shared_nx,
  output logic [15:0]         shared_prim_id,
  output logic [2:0]          shared_flags,
  output logic [59:0]         shared_y,
  output logic [31:0]         shared_z0,
  output logic [95:0]         shared_w,
  output logic                shared_busy
);

  localparam int ENTRIES = 5;

  // Vertex fields
  logic signed [19:0] y0;
  logic signed [19:0] y1;
  logic signed [19:0] y2;

  assign y0 = set_v0[59:40];
  assign y1 = set_v1[59:40];
  assign y2 = set_v2[59:40];

  // Stage valid bits
  logic [6:1] valid;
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
      valid <= {valid[5:1], set_valid};
    end
  end

  assign shared_busy = valid != '0;

  // Stage 1: y deltas and the first half of the z deltas
  logic stage1_clk;

  clock_gate stage1_gate (
    .clk     (clk),
    .en      ((~freeze_q & set_valid) | rst),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    shared_dy1 <= y1 - y0;
    shared_dy2 <= y2 - y0;
  end

  logic [31:0] z_difference1;
  logic [31:0] z_difference2;

  fp_add z_subtract1 (
    .clk (stage1_clk),
    .a   (set_v1[91:60]),
    .b   ({~set_v0[91], set_v0[90:60]}),
    .sum (z_difference1)
  );

  fp_add z_subtract2 (
    .clk (stage1_clk),
    .a   (set_v2[91:60]),
    .b   ({~set_v0[91], set_v0[90:60]}),
    .sum (z_difference2)
  );

  // Stage 2: z deltas and the y deltas as FP32
  logic        stage2_clk;
  logic [31:0] y_delta1;
  logic [31:0] y_delta2;
  logic [31:0] fy1;
  logic [31:0] fy2;

  clock_gate stage2_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[1]) | rst),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  int_to_fp #(.WIDTH(21), .SCALE(8)) y_convert1 (
    .value  (shared_dy1),
    .result (y_delta1)
  );

  int_to_fp #(.WIDTH(21), .SCALE(8)) y_convert2 (
    .value  (shared_dy2),
    .result (y_delta2)
  );

  always_ff @(posedge stage2_clk) begin
    shared_dz1 <= z_difference1;
    shared_dz2 <= z_difference2;
    fy1 <= y_delta1;
    fy2 <= y_delta2;
  end

  // Stages 3 to 5: dz1*fy2 then dz2*fy1 through one multiplier
  logic        multiply_clk;
  logic        first_clk;
  logic        second_clk;
  logic [31:0] product;
  logic [31:0] product1;
  logic [31:0] product2;

  clock_gate multiply_gate (
    .clk     (clk),
    .en      ((~freeze_q & (valid[2] | valid[3])) | rst),
    .test_en (scan_en),
    .gclk    (multiply_clk)
  );

  clock_gate first_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[3]) | rst),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  clock_gate second_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[4]) | rst),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  fp_mul shared_multiply (
    .clk     (multiply_clk),
    .a       (valid[2] ? shared_dz1 : shared_dz2),
    .b       (valid[2] ? fy2 : fy1),
    .product (product)
  );

  always_ff @(posedge first_clk) begin
    product1 <= product;
  end

  always_ff @(posedge second_clk) begin
    product2 <= product;
  end

  // Stages 6 and 7: nx
  logic        difference_clk;
  logic        nx_clk;
  logic [31:0] difference;

  clock_gate difference_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[5]) | rst),
    .test_en (scan_en),
    .gclk    (difference_clk)
  );

  clock_gate nx_gate (
    .clk     (clk),
    .en      ((~freeze_q & valid[6]) | rst),
    .test_en (scan_en),
    .gclk    (nx_clk)
  );

  fp_add nx_subtract (
    .clk (difference_clk),
    .a   (product1),
    .b   ({~product2[31], product2[30:0]}),
    .sum (difference)
  );

  always_ff @(posedge nx_clk) begin
    shared_nx <= difference;
  end

  // Pass-through fields, queued per triangle
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (set_valid) begin
        write_pointer <= (write_pointer == 3'(ENTRIES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (shared_release) begin
        read_pointer <= (read_pointer == 3'(ENTRIES - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  // Entry fields: prim_id, flags, y0..y2, z0 and w0..w2, lowest first
  logic [206:0] entry [ENTRIES];
  logic [206:0] incoming;
  logic [206:0] head;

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

  // The pointers never pass the last entry, so pointer values 5 to 7 select
  // entry 0 rather than reading past the end.
  always_comb begin
    head = entry[0];
    for (int index = 1; index < ENTRIES; index++) begin
      if (read_pointer == 3'(index)) begin
        head = entry[index];
      end
    end
  end
  assign shared_prim_id = head[15:0];
  assign shared_flags = head[18:16];
  assign shared_y = head[78:19];
  assign shared_z0 = head[110:79];
  assign shared_w = head[206:111];

  // Gate rules
  // A stage register is clocked only on an advance that brings it a triangle,
  // or in reset. Scan shift forces the gates open through test_en, so the
  // rules are not checked while scan_en is high.
  stage1_loads_set: assert property (
    @(posedge stage1_clk) ~(rst | scan_en) |-> ~freeze_q & set_valid
  ) else $error("shared stage 1 clocked without a new vertex set");

  stage2_loads_set: assert property (
    @(posedge stage2_clk) ~(rst | scan_en) |-> ~freeze_q & valid[1]
  ) else $error("shared stage 2 clocked while stage 1 is empty");

  multiply_loads_set: assert property (
    @(posedge multiply_clk) ~(rst | scan_en) |-> ~freeze_q & (valid[2] | valid[3])
  ) else $error("shared multiplier clocked while stages 2 and 3 are empty");

  first_product_loads_set: assert property (
    @(posedge first_clk) ~(rst | scan_en) |-> ~freeze_q & valid[3]
  ) else $error("first product register clocked while stage 3 is empty");

  second_product_loads_set: assert property (
    @(posedge second_clk) ~(rst | scan_en) |-> ~freeze_q & valid[4]
  ) else $error("second product register clocked while stage 4 is empty");

  difference_loads_set: assert property (
    @(posedge difference_clk) ~(rst | scan_en) |-> ~freeze_q & valid[5]
  ) else $error("nx difference clocked while stage 5 is empty");

  nx_loads_set: assert property (
    @(posedge nx_clk) ~(rst | scan_en) |-> ~freeze_q & valid[6]
  ) else $error("nx register clocked while stage 6 is empty");

  // Denormal to zero of the same sign
  function automatic logic [31:0] flush(logic [31:0] value);
    return (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
  endfunction

endmodule
