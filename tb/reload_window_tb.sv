// Reload window testbench: a ring reset close behind a core reset must deliver the defaults
`timescale 1ns/1ps

module reload_window_tb;

  localparam logic [5:0] NODE = 6'd12;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam real RING_RESET_NS = 20.0;
  localparam real DRIVE_SKEW_NS = 0.010;
  localparam real LATE_PHASE_NS = 0.010;
  localparam int  TRIANGLES = 5;
  localparam int  CORE_TIMEOUT = 4000;
  localparam int  RING_TIMEOUT = 200;
  localparam int  QUIET_CYCLES = 100;
  localparam int  MAX_ERRORS = 8;

  typedef logic [8:0][31:0] register_set_t;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [6:0]   vtx_slot;
  logic [127:0] vtx_data;
  logic         prim_valid;
  logic         prim_ready;
  logic [39:0]  prim_data;
  logic         rast_valid;
  logic         rast_ready;
  logic [383:0] rast_data;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic         ring_in_ack;
  logic [5:0]   ring_in_node;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [5:0]   ring_out_node;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [5:0]   ring_node_id;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  tsu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .vtx_slot       (vtx_slot),
    .vtx_data       (vtx_data),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .rast_valid     (rast_valid),
    .rast_ready     (rast_ready),
    .rast_data      (rast_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  int          seed = 1;
  real         period_ns = 0.8;
  real         ring_period_ns = 5.0;
  real         ring_offset_ns = 0.0;
  int unsigned rng_state = 32'h1;
  int unsigned stall_state = 32'h1;

  // Case state
  string case_name = "start";
  int    case_errors = 0;
  bit    case_broken = 1'b0;
  string failed_cases [$];
  int    cases_run = 0;

  // Random numbers, one sequence for the cases and one for the rasterizer
  function automatic int unsigned xorshift(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function automatic int unsigned rnd();
    rng_state = xorshift(rng_state);
    return rng_state;
  endfunction

  function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
    return low + (rnd() % (high - low + 1));
  endfunction

  // Errors
  task automatic fail(string message);
    case_errors++;
    if (case_errors <= MAX_ERRORS) begin
      $display("[%0.3f ns] ERROR case %s: %s", $realtime, case_name, message);
    end
  endtask

  // A timeout leaves the rest of the case unrun, since every later step would wait in vain.
  task automatic give_up(string message);
    fail(message);
    case_broken = 1'b1;
  endtask

  // Clocks
  logic   clk_late;
  logic   ring_late;
  real    ring_rise_time = 0.0;
  real    clk_rise_time = 0.0;
  real    clk_previous_rise = 0.0;
  bit     vertex_taken = 1'b0;
  bit     primitive_taken = 1'b0;

  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(period_ns / 2.0);
      sample_edge();
      clk_previous_rise = clk_rise_time;
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.001;
    #(ring_offset_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_rise_time = $realtime;
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Inputs change 10 ps after each falling edge, clear of the clock-gate latches.
  always @(posedge clk) clk_late = 1'b1;
  always @(negedge clk) begin
    #(DRIVE_SKEW_NS);
    clk_late = 1'b0;
  end

  always @(posedge ring_clk) ring_late = 1'b1;
  always @(negedge ring_clk) begin
    #(DRIVE_SKEW_NS);
    ring_late = 1'b0;
  end

  task automatic next_cycle();
    @(negedge clk_late);
  endtask

  task automatic next_ring_cycle();
    @(negedge ring_late);
  endtask

  // Register sets
  function automatic logic [31:0] corner(int x, int y);
    return {4'h0, 12'(y), 4'h0, 12'(x)};
  endfunction

  function automatic int corner_x(logic [31:0] value);
    return int'($signed(value[11:0]));
  endfunction

  function automatic int corner_y(logic [31:0] value);
    return int'($signed(value[27:16]));
  endfunction

  function automatic register_set_t default_set();
    register_set_t set;
    for (int index = 0; index < 8; index++) begin
      set[index] = (index % 2 == 0) ? 32'h0800_0800 : 32'h07FF_07FF;
    end
    set[8] = 32'h10;
    return set;
  endfunction

  // The draw set culls every clockwise triangle, which it takes as front-facing, and
  // clips each view to a viewport and scissor far inside the defaults.
  function automatic register_set_t draw_set();
    register_set_t set;
    set[0] = corner(0, 0);
    set[1] = corner(639, 479);
    set[2] = corner(16, 8);
    set[3] = corner(600, 400);
    set[4] = corner(-64, 0);
    set[5] = corner(575, 479);
    set[6] = corner(0, 32);
    set[7] = corner(500, 300);
    set[8] = 32'h0B;
    return set;
  endfunction

  // Test triangles
  int shape_x [TRIANGLES * 3];
  int shape_y [TRIANGLES * 3];
  int shape_offset [TRIANGLES];
  int shapes = 0;

  function automatic int fixed(real pixels);
    return int'(pixels * 256.0);
  endfunction

  task automatic add_triangle(real x0, real y0, real x1, real y1, real x2, real y2, real x_offset);
    shape_x[3 * shapes] = fixed(x0);
    shape_y[3 * shapes] = fixed(y0);
    shape_x[3 * shapes + 1] = fixed(x1);
    shape_y[3 * shapes + 1] = fixed(y1);
    shape_x[3 * shapes + 2] = fixed(x2);
    shape_y[3 * shapes + 2] = fixed(y2);
    shape_offset[shapes] = fixed(x_offset);
    shapes++;
  endtask

  task automatic define_triangles();
    // Counter-clockwise and wider than both draw-set rectangles
    add_triangle(-50.5, 20.25, 700.75, 30.5, 10.0, 450.0, 30.0);
    // Clockwise, so culled by the draw set
    add_triangle(100.0, 100.0, 100.0, 150.0, 150.0, 100.0, -8.0);
    // Left view right of the draw set's left rectangle, right view inside its own
    add_triangle(610.0, 200.0, 630.5, 200.0, 610.0, 220.0, -200.0);
    // One pixel column at the default maximum x and the minimum y
    add_triangle(2047.0, -2048.0, 2047.9, -2048.0, 2047.0, -2047.0, 0.0);
    // Zero area
    add_triangle(300.0, 300.0, 310.0, 310.0, 320.0, 320.0, 5.0);
  endtask

  // Vertices and primitives of one case
  logic [127:0] vertex_record [TRIANGLES * 3];
  logic [6:0]   vertex_slot [TRIANGLES * 3];
  logic [39:0]  primitive_word [TRIANGLES];

  // The three vertices of a triangle share one depth, which makes both gradients zeros.
  task automatic build_traffic();
    logic [31:0] depth;
    logic [31:0] inverse_w;
    int          base;
    base = rnd_range(0, 127);
    for (int triangle = 0; triangle < TRIANGLES; triangle++) begin
      depth = 32'h3E80_0000 | (rnd() & 32'h007F_FFFF);
      for (int corner_index = 0; corner_index < 3; corner_index++) begin
        int index;
        index = 3 * triangle + corner_index;
        inverse_w = 32'h3F80_0000 | (rnd() & 32'h007F_FFFF);
        vertex_record[index] = {4'h0, inverse_w, depth, 20'(shape_y[index]), 20'(shape_offset[triangle]),
                                20'(shape_x[index])};
        vertex_slot[index] = 7'((base + index) % 128);
      end
      primitive_word[triangle] = {3'(rnd()), 16'(rnd()), vertex_slot[3 * triangle + 2],
                                  vertex_slot[3 * triangle + 1], vertex_slot[3 * triangle]};
    end
  endtask

  // Expected records
  function automatic int sat20(int value);
    if (value > 524287) begin
      return 524287;
    end
    if (value < -524288) begin
      return -524288;
    end
    return value;
  endfunction

  function automatic logic [31:0] ftz(logic [31:0] value);
    return (value[30:23] == 8'h00) ? {value[31], 31'h0} : value;
  endfunction

  function automatic int min3(int a, int b, int c);
    int low;
    low = (a < b) ? a : b;
    return (low < c) ? low : c;
  endfunction

  function automatic int max3(int a, int b, int c);
    int high;
    high = (a > b) ? a : b;
    return (high > c) ? high : c;
  endfunction

  function automatic int larger(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int smaller(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Bit 384 is set when the view is culled.
  function automatic logic [384:0] expected_view(int triangle, bit view, register_set_t set);
    logic [383:0] record;
    logic [127:0] vertex [3];
    int           x [3];
    int           y [3];
    longint       dx1;
    longint       dx2;
    longint       dy1;
    longint       dy2;
    longint       area;
    bit           front;
    bit           culled;
    bit           nx_negative;
    bit           ny_negative;
    int           clip_xmin;
    int           clip_ymin;
    int           clip_xmax;
    int           clip_ymax;
    int           box_xmin;
    int           box_ymin;
    int           box_xmax;
    int           box_ymax;
    logic [31:0]  control;

    for (int index = 0; index < 3; index++) begin
      vertex[index] = vertex_record[3 * triangle + index];
      y[index] = int'($signed(vertex[index][59:40]));
      x[index] = int'($signed(vertex[index][19:0]));
      if (view) begin
        x[index] = sat20(x[index] + int'($signed(vertex[index][39:20])));
      end
    end

    // Facing and culls
    control = set[8];
    dx1 = x[1] - x[0];
    dx2 = x[2] - x[0];
    dy1 = y[1] - y[0];
    dy2 = y[2] - y[0];
    area = dx1 * dy2 - dx2 * dy1;
    front = area != 0 && ((area > 0) == control[4]);
    culled = area == 0 || (!front && control[2]) || (front && control[3]);

    // Clip rectangle and box
    clip_xmin = corner_x(set[4 * view]);
    clip_ymin = corner_y(set[4 * view]);
    clip_xmax = corner_x(set[4 * view + 1]);
    clip_ymax = corner_y(set[4 * view + 1]);
    if (control[view]) begin
      clip_xmin = larger(clip_xmin, corner_x(set[4 * view + 2]));
      clip_ymin = larger(clip_ymin, corner_y(set[4 * view + 2]));
      clip_xmax = smaller(clip_xmax, corner_x(set[4 * view + 3]));
      clip_ymax = smaller(clip_ymax, corner_y(set[4 * view + 3]));
    end
    box_xmin = larger(min3(x[0], x[1], x[2]) >>> 8, clip_xmin);
    box_xmax = smaller(max3(x[0], x[1], x[2]) >>> 8, clip_xmax);
    box_ymin = larger(min3(y[0], y[1], y[2]) >>> 8, clip_ymin);
    box_ymax = smaller(max3(y[0], y[1], y[2]) >>> 8, clip_ymax);
    culled = culled || box_xmin > box_xmax || box_ymin > box_ymax;

    // With dz1 = dz2 = +0 every product is a zero signed by its delta, and a difference
    // of zeros is -0 only for -0 minus +0. The gradients take the sign of D on top.
    nx_negative = dy2 < 0 && dy1 >= 0;
    ny_negative = dx1 < 0 && dx2 >= 0;

    record = '0;
    record[15:0] = primitive_word[triangle][36:21];
    record[16] = view;
    record[19:17] = primitive_word[triangle][39:37];
    record[20] = front;
    record[43:24] = 20'(x[0]);
    record[63:44] = 20'(y[0]);
    record[83:64] = 20'(x[1]);
    record[103:84] = 20'(y[1]);
    record[123:104] = 20'(x[2]);
    record[143:124] = 20'(y[2]);
    record[175:144] = ftz(vertex[0][91:60]);
    record[207:176] = {nx_negative ^ (area < 0), 31'h0};
    record[239:208] = {ny_negative ^ (area < 0), 31'h0};
    record[271:240] = ftz(vertex[0][123:92]);
    record[303:272] = ftz(vertex[1][123:92]);
    record[335:304] = ftz(vertex[2][123:92]);
    record[347:336] = 12'(box_xmin);
    record[359:348] = 12'(box_ymin);
    record[371:360] = 12'(box_xmax);
    record[383:372] = 12'(box_ymax);
    return {culled, record};
  endfunction

  logic [383:0] expected [$];

  task automatic expect_records(register_set_t set, ref logic [383:0] records [$]);
    logic [384:0] view_result;
    records.delete();
    for (int triangle = 0; triangle < TRIANGLES; triangle++) begin
      for (int view = 0; view < 2; view++) begin
        view_result = expected_view(triangle, view[0], set);
        if (!view_result[384]) begin
          records.push_back(view_result[383:0]);
        end
      end
    end
  endtask

  function automatic string describe(logic [383:0] record);
    return $sformatf("prim %04h view %0d flags %0d front %0d box x %0d..%0d y %0d..%0d", record[15:0], record[16],
                     record[19:17], record[20], $signed(record[347:336]), $signed(record[371:360]),
                     $signed(record[359:348]), $signed(record[383:372]));
  endfunction

  // Rasterizer monitor, on the values just before each rising edge
  int records_seen = 0;

  task automatic take_record(logic [383:0] record);
    logic [383:0] want;
    records_seen++;
    if (expected.size() == 0) begin
      fail($sformatf("record not expected: %s", describe(record)));
      return;
    end
    want = expected.pop_front();
    if (record !== want) begin
      if (describe(record) != describe(want)) begin
        fail($sformatf("record %s, expected %s", describe(record), describe(want)));
      end else begin
        fail($sformatf("record %h, expected %h", record, want));
      end
    end
  endtask

  task automatic sample_edge();
    vertex_taken = vtx_valid === 1'b1 && vtx_ready === 1'b1;
    primitive_taken = prim_valid === 1'b1 && prim_ready === 1'b1;
    if (rast_valid === 1'b1 && rast_ready === 1'b1) begin
      take_record(rast_data);
    end
  endtask

  // The rasterizer holds off about one edge in four.
  always @(negedge clk_late) begin
    stall_state = xorshift(stall_state);
    rast_ready = (stall_state % 4) != 0;
  end

  // Register ring
  task automatic ring_access(bit write, logic [7:0] addr, logic [31:0] data, output bit acked,
                             output logic [31:0] answer);
    int waited;
    acked = 1'b0;
    answer = '0;
    next_ring_cycle();
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_node = NODE;
    ring_in_addr = addr;
    ring_in_data = data;
    next_ring_cycle();
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_out_valid !== 1'b1) begin
      waited++;
      if (waited > 3) begin
        give_up($sformatf("ring packet to 0x%02h never came back", addr));
        return;
      end
      next_ring_cycle();
    end
    if (ring_out_addr !== addr || ring_out_node !== NODE || ring_out_write !== write) begin
      fail($sformatf("ring packet to 0x%02h came back as node %0d address 0x%02h write %b", addr, ring_out_node,
                     ring_out_addr, ring_out_write));
    end
    acked = ring_out_ack === 1'b1;
    answer = ring_out_data;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    bit          acked;
    logic [31:0] answer;
    ring_access(1'b1, addr, data, acked, answer);
    if (!acked && !case_broken) begin
      fail($sformatf("write of %h to 0x%02h refused", data, addr));
    end
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] data);
    bit acked;
    ring_access(1'b0, addr, 32'h0, acked, data);
    if (!acked && !case_broken) begin
      fail($sformatf("read of 0x%02h not served", addr));
    end
  endtask

  task automatic wait_status(bit need_done);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      read_register(8'h11, status);
      if (case_broken || (status[0] == 1'b0 && (!need_done || status[1] == 1'b1))) begin
        return;
      end
      polls++;
      if (polls > RING_TIMEOUT) begin
        give_up($sformatf("STATUS still %h after %0d reads", status, polls));
        return;
      end
    end
  endtask

  task automatic check_committed(register_set_t set, string which);
    logic [31:0] value;
    for (int index = 0; index < 9; index++) begin
      read_register(8'h20 + 8'(index), value);
      if (case_broken) begin
        return;
      end
      if (value !== set[index]) begin
        fail($sformatf("committed 0x%02h reads %h, %s hold %h", index, value, which, set[index]));
      end
    end
  endtask

  task automatic commit_set(register_set_t set);
    if (case_broken) begin
      return;
    end
    wait_status(1'b0);
    for (int index = 0; index < 9; index++) begin
      write_register(8'(index), set[index]);
    end
    write_register(8'h10, 32'h0);
    wait_status(1'b1);
    check_committed(set, "the draw set should");
  endtask

  // Core side
  task automatic wait_reload();
    int waited;
    waited = 0;
    next_cycle();
    while (prim_ready !== 1'b1 && !case_broken) begin
      waited++;
      if (waited > CORE_TIMEOUT) begin
        give_up("prim_ready never rose after the reset");
        return;
      end
      next_cycle();
    end
    wait_status(1'b0);
  endtask

  task automatic send_vertex(int index);
    int waited;
    vtx_valid = 1'b1;
    vtx_slot = vertex_slot[index];
    vtx_data = vertex_record[index];
    waited = 0;
    do begin
      next_cycle();
      waited++;
      if (waited > CORE_TIMEOUT) begin
        give_up("vertex never taken");
        break;
      end
    end while (!vertex_taken);
    vtx_valid = 1'b0;
  endtask

  task automatic send_primitive(int triangle);
    int waited;
    prim_valid = 1'b1;
    prim_data = primitive_word[triangle];
    waited = 0;
    do begin
      next_cycle();
      waited++;
      if (waited > CORE_TIMEOUT) begin
        give_up("primitive never taken");
        break;
      end
    end while (!primitive_taken);
    prim_valid = 1'b0;
  endtask

  // Sends every triangle and waits for its records by the handshake, then a while
  // longer, so that a record too many is seen too.
  task automatic draw(register_set_t set, string which);
    int waited;
    int seen_before;
    if (case_broken) begin
      return;
    end
    expect_records(set, expected);
    seen_before = records_seen;
    next_cycle();
    for (int index = 0; index < 3 * TRIANGLES && !case_broken; index++) begin
      send_vertex(index);
    end
    for (int triangle = 0; triangle < TRIANGLES && !case_broken; triangle++) begin
      send_primitive(triangle);
    end
    waited = 0;
    while (expected.size() > 0 && waited < CORE_TIMEOUT) begin
      next_cycle();
      waited++;
    end
    repeat (QUIET_CYCLES) next_cycle();
    if (expected.size() > 0) begin
      fail($sformatf("%0d records of %s missing, next %s", expected.size(), which, describe(expected[0])));
      expected.delete();
    end
    $display("[%0.3f ns] case %s: %0d records with %s", $realtime, case_name, records_seen - seen_before, which);
  endtask

  // Resets
  // A rise close to an edge may be seen one edge late, and the ring logic stays in
  // reset for two edges after it is seen, so the ring is idle for four edges.
  task automatic ring_settle();
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic reset_both();
    next_cycle();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(30.0);
    next_cycle();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_reload();
  endtask

  // Distance of a time from the last clk rising edge, within one period
  function automatic real clk_phase(real time_ns);
    real step;
    step = clk_rise_time - clk_previous_rise;
    return time_ns - clk_rise_time - step * $floor((time_ns - clk_rise_time) / step);
  endfunction

  function automatic bit near_clk_edge(real time_ns);
    real phase;
    phase = clk_phase(time_ns);
    return phase < 0.020 || phase > clk_rise_time - clk_previous_rise - 0.020;
  endfunction

  // The core reset lasts its minimum of four cycles and the ring reset its minimum of
  // 20 ns. The ring reset starts delay_ns after rst_n rises (before it when negative)
  // and ring_phase_ns after a ring_clk edge. Both rst_n edges are kept 20 ps clear of
  // clk edges, so the pin is seen low on exactly four edges.
  task automatic reset_pair(real delay_ns, real ring_phase_ns);
    real ring_edge;
    real ring_fall;
    real core_rise;
    real core_fall;
    real now;
    real seen_rise;
    real seen_fall;
    real seen_phase;
    int  tries;
    bit  clear;

    // Where the clock periods divide each other, every ring edge gives rst_n the same
    // clk phase, so a phase that stays too close to a clk edge is moved by 25 ps.
    next_cycle();
    now = $realtime;
    ring_edge = ring_rise_time;
    tries = 0;
    clear = 1'b0;
    do begin
      ring_edge += ring_period_ns;
      ring_fall = ring_edge + ring_phase_ns;
      core_rise = ring_fall - delay_ns;
      core_fall = core_rise - real'(CORE_RESET_CYCLES) * period_ns;
      if (core_fall > now + 1.0 && ring_fall > now + 1.0) begin
        clear = !near_clk_edge(core_fall) && !near_clk_edge(core_rise);
        tries++;
        if (!clear && tries % 8 == 0) begin
          ring_phase_ns += 0.025;
        end
      end
    end while (!clear);

    fork
      begin
        #(core_fall - now);
        rst_n = 1'b0;
        #(core_rise - core_fall);
        rst_n = 1'b1;
        seen_rise = $realtime;
      end
      begin
        #(ring_fall - now);
        ring_rst_n = 1'b0;
        seen_fall = $realtime;
        seen_phase = seen_fall - ring_rise_time;
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
        ring_settle();
      end
    join
    $write("[%0.3f ns] case %s: ring_rst_n fell %0.3f ns after rst_n rose, ", $realtime, case_name,
           seen_fall - seen_rise);
    $display("%0.3f ns after a ring_clk edge; rst_n rose %0.3f ns after a clk edge", seen_phase,
             clk_phase(seen_rise));
    if (seen_fall - seen_rise < delay_ns - 0.0015 || seen_fall - seen_rise > delay_ns + 0.0015
        || seen_phase < ring_phase_ns - 0.0015 || seen_phase > ring_phase_ns + 0.0015) begin
      fail("the resets did not land where they were placed");
    end
  endtask

  // The ring reset comes once the reload after the core reset is done, so the core keeps
  // the set it took.
  task automatic reset_apart(real ring_phase_ns);
    real core_rise;
    next_cycle();
    rst_n = 1'b0;
    #(real'(CORE_RESET_CYCLES) * period_ns);
    rst_n = 1'b1;
    core_rise = $realtime;
    wait_reload();
    @(posedge ring_clk);
    #(ring_phase_ns);
    ring_rst_n = 1'b0;
    $display("[%0.3f ns] case %s: ring_rst_n fell %0.3f ns after rst_n rose, after the reload", $realtime, case_name,
             $realtime - core_rise);
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    ring_settle();
  endtask

  // One case: commit the draw set, see it in force, reset, and see which set came back
  task automatic run_case(string name, real delay_ns, real ring_phase_ns, bit after_reload);
    logic [383:0] with_draw [$];
    logic [383:0] with_defaults [$];
    bit           same;

    case_name = name;
    case_errors = 0;
    case_broken = 1'b0;
    cases_run++;

    build_traffic();
    expect_records(draw_set(), with_draw);
    expect_records(default_set(), with_defaults);
    same = with_draw.size() == with_defaults.size();
    for (int index = 0; same && index < with_draw.size(); index++) begin
      same = with_draw[index] === with_defaults[index];
    end
    if (same) begin
      fail("the draw set and the defaults give the same records");
    end

    reset_both();
    commit_set(draw_set());
    draw(draw_set(), "the draw set");

    if (!case_broken) begin
      if (after_reload) begin
        reset_apart(ring_phase_ns);
      end else begin
        reset_pair(delay_ns, ring_phase_ns);
      end
      check_committed(default_set(), "the defaults");
      wait_reload();
      draw(after_reload ? draw_set() : default_set(), after_reload ? "the draw set" : "the defaults");
    end

    if (case_errors == 0) begin
      $display("case %s: PASS", name);
    end else begin
      $display("case %s: FAIL, %0d errors", name, case_errors);
      failed_cases.push_back(name);
    end
  endtask

  // Watchdog
  initial begin
    #(300000.0);
    $display("[%0.3f ns] ERROR case %s: watchdog, run still going after 300 us", $realtime, case_name);
    $display("BENCH FAIL seed %0d: watchdog in case %s", seed, case_name);
    $finish;
  end

  // Main sequence
  initial begin
    string list;
    real   random_delay;
    real   random_phase;
    real   delays [8];

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 32'h6C07_8965 ^ (seed * 32'h0101_0101);
    stall_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int index = 0; index < 8; index++) begin
      void'(rnd());
      stall_state = xorshift(stall_state);
    end
    ring_offset_ns = real'(rnd_range(1, 4999)) / 1000.0;
    random_delay = real'(rnd_range(0, 40000)) / 1000.0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_node_id = NODE;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    rast_ready = 1'b1;
    vtx_valid = 1'b0;
    vtx_slot = '0;
    vtx_data = '0;
    prim_valid = 1'b0;
    prim_data = '0;
    define_triangles();

    #1.0;
    $display("reload_window_tb: seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", seed, period_ns,
             ring_period_ns, ring_offset_ns);

    // Each delay runs with the ring reset just after a ring_clk edge, where it is seen
    // a whole ring cycle late, and at a phase from the seed.
    delays = '{-10.0, -2.0, 0.0, 20.0, 35.0, 39.0, 40.0, random_delay};
    foreach (delays[index]) begin
      random_phase = real'(rnd_range(20, 4980)) / 1000.0;
      run_case($sformatf("%0.3f ns, ring phase %0.3f ns", delays[index], LATE_PHASE_NS), delays[index],
               LATE_PHASE_NS, 1'b0);
      run_case($sformatf("%0.3f ns, ring phase %0.3f ns", delays[index], random_phase), delays[index], random_phase,
               1'b0);
    end
    run_case("ring reset after the reload", 0.0, real'(rnd_range(20, 4980)) / 1000.0, 1'b1);

    if (failed_cases.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      list = failed_cases[0];
      for (int index = 1; index < failed_cases.size(); index++) begin
        list = {list, ", ", failed_cases[index]};
      end
      $display("BENCH FAIL seed %0d: %0d of %0d cases failed: %s", seed, failed_cases.size(), cases_run, list);
    end
    $finish;
  end

endmodule
