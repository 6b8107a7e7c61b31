// Clock gating testbench of Bamako-TSU
`timescale 1ns/1ps

// Edges of every clock gate, counted while the bench judges them
package gate_count;
  bit          judging = 1'b0;
  int unsigned ticks [string];

  // Instance path of a gate below dut, without the cell, so that the RTL and a
  // flattened netlist (escaped names) give the same key
  function automatic string gate_name(string path);
    string plain;
    int    start;
    int    stop;
    plain = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        plain = {plain, path.substr(index, index)};
      end
    end
    start = 0;
    for (int index = 0; index + 4 <= plain.len(); index++) begin
      if (plain.substr(index, index + 3) == "dut.") begin
        start = index + 4;
        break;
      end
    end
    stop = plain.len();
    for (int index = plain.len() - 4; index >= start; index--) begin
      if (plain.substr(index, index + 3) == ".icg") begin
        stop = index;
        break;
      end
    end
    return plain.substr(start, stop - 1);
  endfunction
endpackage

module gate_probe (
  input logic GCLK
);

  string name;

  initial begin
    name = gate_count::gate_name($sformatf("%m"));
    gate_count::ticks[name] = 0;
  end

  always @(posedge GCLK) begin
    if (gate_count::judging) begin
      gate_count::ticks[name]++;
    end
  end

endmodule

// The probe is bound into every kit clock gate, so this bench reaches inside
// the design and stands beside the port-only top-level testbench, never in its
// place. The cell keeps its name and instance path in the RTL and in a
// flattened copy of it, so both give the same counts.
bind ICGx1_ASAP7_75t_R gate_probe probe (.GCLK(GCLK));

module tsu_gate_tb;

  localparam int PRIMITIVES = 150;
  localparam int SLOTS = 16;
  localparam int DRAIN_EDGES = 40;
  localparam int MAX_ERRORS = 20;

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
  real         period_ns = 1.0;
  real         ring_period_ns = 5.0;
  int unsigned rng_state = 32'h1;
  int unsigned stall_state = 32'h1;
  int          errors = 0;
  bit          finished = 1'b0;

  // Edges per vertex and per primitive of every data gate of the freeze group.
  // The multiplier of the shared stage forms two products per triangle, and
  // every stage of the view pipe carries the left and the right view.
  int per_vertex [string];
  int per_primitive [string];

  task automatic add_rule(string gate, int vertices, int primitives);
    per_vertex[gate] = vertices;
    per_primitive[gate] = primitives;
  endtask

  initial begin
    add_rule("vertex_port.gate_stage2", 1, 0);
    add_rule("vertex_port.gate_stage3", 1, 0);
    add_rule("vertex_port.gate_stage4", 1, 0);
    add_rule("primitive_port.gate_second", 0, 1);
    add_rule("vertex_select.gate_first", 0, 1);
    add_rule("vertex_select.gate_second", 0, 1);
    add_rule("vertex_select.gate_middle", 0, 1);
    add_rule("shared_stage.stage1_gate", 0, 1);
    add_rule("shared_stage.stage2_gate", 0, 1);
    add_rule("shared_stage.multiply_gate", 0, 2);
    add_rule("shared_stage.first_gate", 0, 1);
    add_rule("shared_stage.second_gate", 0, 1);
    add_rule("shared_stage.difference_gate", 0, 1);
    add_rule("shared_stage.nx_gate", 0, 1);
    add_rule("view_stage.hold_gate", 0, 1);
    add_rule("view_stage.stage1_gate", 0, 2);
    for (int stage = 2; stage <= 9; stage++) begin
      add_rule($sformatf("view_stage.data_gates[%0d].stage_gate", stage), 0, 2);
    end
  end

  // Items taken and records seen while judging
  int vertices = 0;
  int primitives = 0;
  int records = 0;
  int edges = 0;
  bit counting = 1'b0;
  bit vertex_taken = 1'b0;
  bit primitive_taken = 1'b0;

  // Random numbers, one sequence for the traffic and one for the stalls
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

  task automatic fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR seed %0d: %s", $realtime, seed, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL seed %0d: %0d errors", seed, errors);
      end
      $finish;
    end
  endtask

  // Core clock
  // An edge is judged only when the logic is surely out of reset, which is
  // from the fourth edge with rst_n high (two-flop synchronizer and one more
  // register). The gates are open in reset, so those edges say nothing.
  int  high_edges = 0;
  logic clk_late;

  initial begin
    clk = 1'b0;
    clk_late = 1'b0;
    #0.001;
    forever begin
      #(period_ns / 2.0);
      if (rst_n !== 1'b1) begin
        high_edges = 0;
      end else begin
        high_edges++;
      end
      vertex_taken = vtx_valid === 1'b1 && vtx_ready === 1'b1;
      primitive_taken = prim_valid === 1'b1 && prim_ready === 1'b1;
      gate_count::judging = counting && high_edges >= 4;
      if (gate_count::judging) begin
        edges++;
        if (vertex_taken) begin
          vertices++;
        end
        if (primitive_taken) begin
          primitives++;
        end
        if (rast_valid === 1'b1 && rast_ready === 1'b1) begin
          records++;
        end
      end
      clk = 1'b1;
      clk_late = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #0.010;
      clk_late = 1'b0;
    end
  end

  // Ring clock, idle ring
  initial begin
    ring_clk = 1'b0;
    #1.7;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Inputs change 10 ps after the falling edge, clear of the clock gates'
  // latches, as in the top-level testbench.
  task automatic next_cycle();
    @(negedge clk_late);
  endtask

  // Rasterizer stalls long enough to freeze the pipeline
  int stall_left = 0;
  bit stalls = 1'b0;

  always @(negedge clk_late) begin
    if (!stalls) begin
      rast_ready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      rast_ready = 1'b0;
    end else begin
      rast_ready = 1'b1;
      stall_state = xorshift(stall_state);
      if (stall_state % 100 < 4) begin
        stall_state = xorshift(stall_state);
        stall_left = 4 + stall_state % 21;
      end
    end
  end

  // Vertex and primitive traffic with gaps
  function automatic logic [127:0] random_vertex();
    logic [127:0] vertex;
    vertex[19:0] = 20'(rnd_range(0, 2 ** 18)) - 20'h10000;
    vertex[39:20] = 20'(rnd_range(0, 2 ** 12)) - 20'h00800;
    vertex[59:40] = 20'(rnd_range(0, 2 ** 18)) - 20'h10000;
    vertex[91:60] = 32'h3F00_0000 | 32'(rnd() & 32'h007F_FFFF);
    vertex[123:92] = 32'h3F80_0000 | 32'(rnd() & 32'h007F_FFFF);
    vertex[127:124] = '0;
    return vertex;
  endfunction

  function automatic logic [39:0] random_primitive(int tag);
    return {3'(rnd()), 16'(tag), 7'(rnd_range(0, SLOTS - 1)), 7'(rnd_range(0, SLOTS - 1)),
            7'(rnd_range(0, SLOTS - 1))};
  endfunction

  // Offers vertices and primitives at random, each held until taken, until
  // the given number of primitives has been taken. A gap of up to 12 cycles
  // follows a burst now and then, so the pipes empty between bursts.
  task automatic traffic(int count);
    int taken;
    int gap;
    taken = 0;
    gap = 0;
    while (taken < count && !finished) begin
      if (vertex_taken) begin
        vtx_valid = 1'b0;
      end
      if (primitive_taken) begin
        prim_valid = 1'b0;
        taken++;
      end
      if (gap > 0) begin
        gap--;
      end else begin
        if (!vtx_valid && rnd() % 100 < 40) begin
          vtx_valid = 1'b1;
          vtx_slot = 7'(rnd_range(0, SLOTS - 1));
          vtx_data = random_vertex();
        end
        if (!prim_valid && taken < count && rnd() % 100 < 45) begin
          prim_valid = 1'b1;
          prim_data = random_primitive(taken);
        end
        if (rnd() % 100 < 3) begin
          gap = rnd_range(1, 12);
        end
      end
      next_cycle();
    end
    prim_valid = 1'b0;
    while (vtx_valid === 1'b1 && !vertex_taken && !finished) begin
      next_cycle();
    end
    vtx_valid = 1'b0;
  endtask

  task automatic fill_slots();
    for (int slot = 0; slot < SLOTS; slot++) begin
      vtx_valid = 1'b1;
      vtx_slot = 7'(slot);
      vtx_data = random_vertex();
      do begin
        next_cycle();
      end while (!vertex_taken);
    end
    vtx_valid = 1'b0;
  endtask

  // Waits with the rasterizer ready until no record has come for a while
  task automatic drain();
    int quiet;
    stalls = 1'b0;
    quiet = 0;
    while (quiet < DRAIN_EDGES && !finished) begin
      next_cycle();
      quiet = (rast_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (prim_ready !== 1'b1 && !finished) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        fail("prim_ready did not rise after the reset");
        finish_run();
      end
    end
  endtask

  // Compares each gate's edges with the items that passed it, then clears
  task automatic check_window(string window);
    int expected;
    int matched;
    int advances;
    int frozen;
    int idle;

    // The window must hold frozen edges and advances with no view entering,
    // or the counts would prove little.
    advances = gate_count::ticks.exists("view_stage.control_gate") ? gate_count::ticks["view_stage.control_gate"] : 0;
    frozen = edges - advances;
    idle = advances - 2 * primitives;
    $display("window %s: %0d edges, %0d frozen, %0d advances with no view entering, %0d vertices, %0d primitives, %0d records",
             window, edges, frozen, idle, vertices, primitives, records);
    if (primitives == 0 || records == 0 || frozen <= 0 || idle <= 0) begin
      fail($sformatf("window %s: the traffic lacked records, freezes or gaps", window));
    end

    matched = 0;
    foreach (per_primitive[gate]) begin
      expected = per_vertex[gate] * vertices + per_primitive[gate] * primitives;
      if (!gate_count::ticks.exists(gate)) begin
        fail($sformatf("window %s: no clock gate %s in the design", window, gate));
      end else if (gate_count::ticks[gate] != expected) begin
        fail($sformatf("window %s: gate %s clocked %0d times for %0d vertices and %0d primitives (expected %0d)",
                       window, gate, gate_count::ticks[gate], vertices, primitives, expected));
      end else begin
        matched++;
      end
    end
    $display("window %s: %0d of %0d gates clocked once for each item they carry", window, matched, per_primitive.size());

    foreach (gate_count::ticks[gate]) begin
      gate_count::ticks[gate] = 0;
    end
    vertices = 0;
    primitives = 0;
    records = 0;
    edges = 0;
  endtask

  // Watchdog
  initial begin
    #200000;
    fail("watchdog: run still going after 200 us");
    finish_run();
  end

  // Main sequence
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 32'h2545_F491 ^ (seed * 32'h0101_0101);
    stall_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int index = 0; index < 8; index++) begin
      void'(rnd());
      stall_state = xorshift(stall_state);
    end

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_node_id = 6'd5;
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
    $display("tsu_gate_tb: seed %0d, clk %.3f ns", seed, period_ns);

    #40;
    next_cycle();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Window A: bursts with gaps and freezes, counted from the reset on
    counting = 1'b1;
    wait_ready();
    fill_slots();
    stalls = 1'b1;
    traffic(PRIMITIVES);
    drain();
    check_window("A");

    // A core reset with views in flight, not judged
    counting = 1'b0;
    stalls = 1'b1;
    traffic(PRIMITIVES / 4);
    repeat (rnd_range(2, 8)) next_cycle();
    rst_n = 1'b0;
    repeat (6) next_cycle();
    rst_n = 1'b1;

    // Window B: the same after that reset
    counting = 1'b1;
    wait_ready();
    fill_slots();
    stalls = 1'b1;
    traffic(PRIMITIVES);
    drain();
    check_window("B");

    finish_run();
  end

endmodule
