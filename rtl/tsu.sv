// Bamako-TSU top: front end, setup datapath, emitter and configuration
module tsu #(
  // set by each part's design description
  parameter int OUT_QUEUE_DEPTH = `TSU_OUT_QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [6:0]   vtx_slot,
  input  logic [127:0] vtx_data,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [39:0]  prim_data,

  output logic         rast_valid,
  input  logic         rast_ready,
  output logic [383:0] rast_data,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [5:0]   ring_in_node,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [5:0]   ring_out_node,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic rst;
  logic rst_next;
  logic ring_rst;
  logic ring_rst_next;

  reset_sync core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst),
    .rst_next (rst_next)
  );

  reset_sync ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst),
    .rst_next (ring_rst_next)
  );

  // The chains are stitched in the layout.
  assign scan_out = '0;

  // Freeze and configuration
  logic         freeze_q;
  logic         freeze_next;
  logic         freeze_vertex_q;
  logic         freeze_primitive_q;
  logic         freeze_buffer_q;
  logic         freeze_select_q;
  logic         freeze_shared_q;
  logic         freeze_view_early_q;
  logic         freeze_view_late_q;
  logic         admit_next;
  logic [196:0] cfg;
  logic [196:0] committed;
  logic         cfg_req;
  logic         cfg_ack;
  logic         reload_req;
  logic         drained;

  // Freeze copies
  // Each unit's clock gates take a copy of the freeze flop of their own, every
  // copy loaded from the emitter's one next state, so that the long wire from
  // the east edge ends in a flop beside each group of gates and not in dozens
  // of gate enables. The copies reset through freeze_next.
  always_ff @(posedge clk) begin
    freeze_vertex_q <= freeze_next;
    freeze_primitive_q <= freeze_next;
    freeze_buffer_q <= freeze_next;
    freeze_select_q <= freeze_next;
    freeze_shared_q <= freeze_next;
    freeze_view_early_q <= freeze_next;
    freeze_view_late_q <= freeze_next;
  end

  // Vertex port
  logic         stage2_valid;
  logic [6:0]   stage2_slot;
  logic         stage3_valid;
  logic [6:0]   stage3_slot;
  logic [127:0] stage3_data;
  logic [127:0] stage4_data;

  vtx_in vertex_port (
    .clk          (clk),
    .rst          (rst),
    .rst_next     (rst_next),
    .scan_en      (scan_en),
    .freeze_q     (freeze_vertex_q),
    .freeze_next  (freeze_next),
    .vtx_valid    (vtx_valid),
    .vtx_ready    (vtx_ready),
    .vtx_slot     (vtx_slot),
    .vtx_data     (vtx_data),
    .stage2_valid (stage2_valid),
    .stage2_slot  (stage2_slot),
    .stage3_valid (stage3_valid),
    .stage3_slot  (stage3_slot),
    .stage3_data  (stage3_data),
    .stage4_data  (stage4_data)
  );

  // Primitive port
  logic         first_valid;
  logic [6:0]   first_slot0;
  logic [6:0]   first_slot1;
  logic         second_valid;
  logic [6:0]   second_slot2;
  logic [15:0]  second_prim_id;
  logic [2:0]   second_flags;
  logic         read_a_en;
  logic [6:0]   read_a_addr;
  logic         read_b_en;
  logic [6:0]   read_b_addr;
  logic         prim_busy;

  prim_in primitive_port (
    .clk            (clk),
    .rst            (rst),
    .rst_next       (rst_next),
    .scan_en        (scan_en),
    .freeze_q       (freeze_primitive_q),
    .freeze_next    (freeze_next),
    .admit_next     (admit_next),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .first_valid    (first_valid),
    .first_slot0    (first_slot0),
    .first_slot1    (first_slot1),
    .second_valid   (second_valid),
    .second_slot2   (second_slot2),
    .second_prim_id (second_prim_id),
    .second_flags   (second_flags),
    .read_a_en      (read_a_en),
    .read_a_addr    (read_a_addr),
    .read_b_en      (read_b_en),
    .read_b_addr    (read_b_addr),
    .prim_busy      (prim_busy)
  );

  // Vertex buffer
  logic [127:0] read_a_data;
  logic [127:0] read_b_data;

  vtx_buffer vertex_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .freeze_q    (freeze_buffer_q),
    .write_en    (stage3_valid),
    .write_addr  (stage3_slot),
    .write_data  (stage3_data),
    .read_a_en   (read_a_en),
    .read_a_addr (read_a_addr),
    .read_a_data (read_a_data),
    .read_b_en   (read_b_en),
    .read_b_addr (read_b_addr),
    .read_b_data (read_b_data)
  );

  // Vertex select
  logic         set_valid;
  logic [127:0] set_v0;
  logic [127:0] set_v1;
  logic [127:0] set_v2;
  logic [15:0]  set_prim_id;
  logic [2:0]   set_flags;
  logic         front_busy;

  vtx_select vertex_select (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .freeze_q       (freeze_select_q),
    .first_valid    (first_valid),
    .first_slot0    (first_slot0),
    .first_slot1    (first_slot1),
    .second_valid   (second_valid),
    .second_slot2   (second_slot2),
    .second_prim_id (second_prim_id),
    .second_flags   (second_flags),
    .prim_busy      (prim_busy),
    .stage2_valid   (stage2_valid),
    .stage2_slot    (stage2_slot),
    .stage3_valid   (stage3_valid),
    .stage3_slot    (stage3_slot),
    .stage3_data    (stage3_data),
    .stage4_data    (stage4_data),
    .read_a_data    (read_a_data),
    .read_b_data    (read_b_data),
    .set_valid      (set_valid),
    .set_v0         (set_v0),
    .set_v1         (set_v1),
    .set_v2         (set_v2),
    .set_prim_id    (set_prim_id),
    .set_flags      (set_flags),
    .front_busy     (front_busy)
  );

  // Shared setup terms
  logic               shared_box_release;
  logic               shared_release;
  logic signed [20:0] shared_dy1;
  logic signed [20:0] shared_dy2;
  logic [31:0]        shared_dz1;
  logic [31:0]        shared_dz2;
  logic [31:0]        shared_nx;
  logic [15:0]        shared_prim_id;
  logic [2:0]         shared_flags;
  logic [35:0]        shared_box_y;
  logic [59:0]        shared_y;
  logic [31:0]        shared_z0;
  logic [95:0]        shared_w;
  logic               shared_busy;

  setup_shared shared_stage (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .freeze_q       (freeze_shared_q),
    .set_valid      (set_valid),
    .set_v0         (set_v0),
    .set_v1         (set_v1),
    .set_v2         (set_v2),
    .set_prim_id    (set_prim_id),
    .set_flags      (set_flags),
    .shared_box_release (shared_box_release),
    .shared_release (shared_release),
    .shared_dy1     (shared_dy1),
    .shared_dy2     (shared_dy2),
    .shared_dz1     (shared_dz1),
    .shared_dz2     (shared_dz2),
    .shared_nx      (shared_nx),
    .shared_prim_id (shared_prim_id),
    .shared_flags   (shared_flags),
    .shared_box_y   (shared_box_y),
    .shared_y       (shared_y),
    .shared_z0      (shared_z0),
    .shared_w       (shared_w),
    .shared_busy    (shared_busy)
  );

  // View pipe
  logic         rec_valid;
  logic         rec_culled;
  logic [383:0] rec_data;
  logic         pipe_busy;

  view_pipe view_stage (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .freeze_early_q (freeze_view_early_q),
    .freeze_late_q  (freeze_view_late_q),
    .cfg            (cfg),
    .set_valid      (set_valid),
    .set_v0         (set_v0),
    .set_v1         (set_v1),
    .set_v2         (set_v2),
    .shared_dy1     (shared_dy1),
    .shared_dy2     (shared_dy2),
    .shared_dz1     (shared_dz1),
    .shared_dz2     (shared_dz2),
    .shared_nx      (shared_nx),
    .shared_prim_id (shared_prim_id),
    .shared_flags   (shared_flags),
    .shared_box_y   (shared_box_y),
    .shared_y       (shared_y),
    .shared_z0      (shared_z0),
    .shared_w       (shared_w),
    .shared_busy    (shared_busy),
    .shared_box_release (shared_box_release),
    .shared_release (shared_release),
    .rec_valid      (rec_valid),
    .rec_culled     (rec_culled),
    .rec_data       (rec_data),
    .pipe_busy      (pipe_busy)
  );

  // Emitter
  emitter #(
    .OUT_QUEUE_DEPTH (OUT_QUEUE_DEPTH)
  ) output_stage (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_culled  (rec_culled),
    .rec_data    (rec_data),
    .rast_ready  (rast_ready),
    .rast_valid  (rast_valid),
    .rast_data   (rast_data),
    .freeze_q    (freeze_q),
    .freeze_next (freeze_next)
  );

  // Configuration
  assign drained = ~front_busy & ~pipe_busy;

  ring_node ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_rst_next  (ring_rst_next),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_node_id   (ring_node_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .cfg_ack        (cfg_ack),
    .reload_req     (reload_req),
    .committed      (committed),
    .cfg_req        (cfg_req)
  );

  cfg_cdc configuration (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .committed  (committed),
    .cfg_req    (cfg_req),
    .drained    (drained),
    .cfg        (cfg),
    .cfg_ack    (cfg_ack),
    .reload_req (reload_req),
    .admit_next (admit_next)
  );

endmodule
