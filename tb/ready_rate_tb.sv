// Records per cycle of the workload under a chosen rasterizer ready pattern
`timescale 1ns/1ps

module ready_rate_tb;

  // Script words as the top-level testbench reads them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_STEP = 8'h01;
  localparam logic [7:0] OP_EXPECT = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_RAST = 8'h0B;
  localparam logic [7:0] OP_SECTION = 8'h0D;
  localparam logic [7:0] OP_MEASURE = 8'h0E;

  localparam int SCRIPT_WORDS = 131072;
  localparam int STALL_LIMIT = 4000;
  localparam int TAIL_CYCLES = 64;
  localparam real DRIVE_SKEW_NS = 0.010;

  // Ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_BENCH = 1;
  localparam int READY_DROPS = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_BURST = 4;

  // Steady modes of the top-level testbench's back-pressure test, section 2, in its
  // order: percent ready at random (period 0), or ready on edges where
  // edge % period == phase. Each holds for BENCH_PRIMITIVES accepted primitives.
  localparam int BENCH_MODES = 6;
  localparam int BENCH_PRIMITIVES = 120;
  localparam int BENCH_PERCENT [BENCH_MODES] = '{50, 80, 20, 0, 0, 0};
  localparam int BENCH_PERIOD [BENCH_MODES] = '{0, 0, 0, 2, 3, 5};
  localparam int BENCH_PHASE [BENCH_MODES] = '{0, 0, 0, 1, 0, 2};

  // Drops of its section 1, one armed by the first primitive of each strip of
  // five: ready low for 1 to 20 edges from 0 to 23 edges after that accept,
  // offsets outer. The workload is one stream, so every fifth primitive arms one.
  localparam int DROP_STRIP = 5;
  localparam int DROP_OFFSETS = 24;
  localparam int DROP_LENGTHS = 20;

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
  string       case_file = "tests/cases/workload.hex";
  string       ready_name = "always";
  int          ready_mode = READY_ALWAYS;
  real         probability = 1.0;
  int          threshold = 0;
  int          burst_low = 8;
  int          burst_period = 32;
  int          seed = 1;
  real         period_ns = 0.8;
  real         ring_period_ns = 5.0;
  longint      limit_cycles = 200000;
  int unsigned rng_state = 32'h1;

  // Workload
  logic [511:0] script [SCRIPT_WORDS];
  logic [174:0] steps [$];
  bit           step_vertex [$];
  bit           step_primitive [$];
  logic [383:0] expected [$];
  int           expected_total = 0;

  // Progress
  longint cycle = 0;
  bit     running = 1'b0;
  bit     finished = 1'b0;
  int     errors = 0;
  int     next_step = 0;
  int     primitives_accepted = 0;
  longint last_progress = 0;

  // Rasterizer side
  bit           hold_check = 1'b0;
  logic [383:0] hold_data = '0;
  longint       records = 0;
  longint       first_edge = -1;
  longint       last_edge = -1;
  longint       ready_edges = 0;
  longint       ready_in_window = 0;
  int           bench_mode = 0;
  int           drop_number = 0;
  longint       drop_start = -1;
  longint       drop_end = -1;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("ready_rate_tb: %s", message);
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL ready %s: %0d errors", ready_name, errors);
    end
    $finish;
  endtask

  // Clocks
  // Inputs change 10 ps after the falling edge, as in the top-level testbench,
  // since a change in the edge's own time step races the clock gate model's latch.
  logic clk_late;

  initial begin
    clk = 1'b0;
    clk_late = 1'b0;
    #0.001;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      clk_late = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(DRIVE_SKEW_NS);
      clk_late = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.7;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Ready pattern
  function automatic bit ready_for(longint edge_number);
    int mode;
    bit ready;
    ready = 1'b1;
    case (ready_mode)
      READY_BENCH: begin
        mode = bench_mode;
        if (BENCH_PERIOD[mode] == 0) begin
          ready = (rnd() % 100) < BENCH_PERCENT[mode];
        end else begin
          ready = (edge_number % BENCH_PERIOD[mode]) == BENCH_PHASE[mode];
        end
      end
      READY_DROPS: begin
        ready = !(edge_number >= drop_start && edge_number < drop_end);
      end
      READY_RANDOM: begin
        ready = (rnd() % 1000000) < threshold;
      end
      READY_BURST: begin
        ready = (edge_number % burst_period) >= burst_low;
      end
      default: begin
        ready = 1'b1;
      end
    endcase
    return ready;
  endfunction

  // Both sides once a cycle. The rasterizer goes first, so that a drop armed
  // by a primitive's accept starts after the edge of that accept, as in the
  // top-level testbench.
  always @(negedge clk_late) begin
    if (running && !finished) begin
      drive_rasterizer();
      drive_links();
    end
  end

  // Rasterizer: hold rule, record check, figures
  task automatic drive_rasterizer();
    longint next_edge;
    bit ready;
    next_edge = cycle + 1;
    ready = ready_for(next_edge);
    rast_ready = ready;

    if (hold_check) begin
      if (rast_valid !== 1'b1) begin
        fail($sformatf("rast_valid fell before record %0d was taken", records));
      end else if (rast_data !== hold_data) begin
        fail($sformatf("rast_data changed before record %0d was taken", records));
      end
    end
    hold_check = 1'b0;

    if (first_edge >= 0 && ready) begin
      ready_edges++;
    end
    if (rast_valid === 1'b1) begin
      if (ready) begin
        take_record(next_edge);
      end else begin
        hold_check = 1'b1;
        hold_data = rast_data;
      end
    end else if (rast_valid !== 1'b0) begin
      fail("rast_valid is unknown");
    end
  endtask

  task automatic take_record(longint transfer_edge);
    if (expected.size() == 0) begin
      fail($sformatf("record %0d beyond the %0d expected: %h", records, expected_total, rast_data));
    end else begin
      if (rast_data !== expected[0]) begin
        fail($sformatf("record %0d (primitive %0d, view %0d) differs\n  expected %h\n  got      %h", records,
                       expected[0][15:0], expected[0][16], expected[0], rast_data));
      end
      void'(expected.pop_front());
    end
    if (first_edge < 0) begin
      first_edge = transfer_edge;
      ready_edges = 1;
    end
    records++;
    last_edge = transfer_edge;
    ready_in_window = ready_edges;
    last_progress = cycle;
  endtask

  // Vertex and primitive links: each step as soon as its ready outputs allow
  task automatic drive_links();
    bit needs_vertex;
    bit needs_primitive;
    vtx_valid = 1'b0;
    prim_valid = 1'b0;
    if (next_step < steps.size()) begin
      needs_vertex = step_vertex[next_step];
      needs_primitive = step_primitive[next_step];
      if ((!needs_vertex || vtx_ready === 1'b1) && (!needs_primitive || prim_ready === 1'b1)) begin
        vtx_valid = needs_vertex;
        vtx_slot = steps[next_step][134:128];
        vtx_data = steps[next_step][127:0];
        prim_valid = needs_primitive;
        prim_data = steps[next_step][174:135];
        next_step++;
        last_progress = cycle;
        if (needs_primitive) begin
          accept_primitive(cycle + 1);
        end
      end
    end
  endtask

  // Pattern state that follows the primitives, as the top-level testbench's does
  task automatic accept_primitive(longint accept_edge);
    int offset;
    int length;
    if (ready_mode == READY_BENCH && primitives_accepted > 0 && primitives_accepted % BENCH_PRIMITIVES == 0) begin
      bench_mode = (bench_mode + 1) % BENCH_MODES;
    end
    if (ready_mode == READY_DROPS && primitives_accepted % DROP_STRIP == 0) begin
      offset = (drop_number / DROP_LENGTHS) % DROP_OFFSETS;
      length = drop_number % DROP_LENGTHS + 1;
      drop_start = accept_edge + offset;
      drop_end = accept_edge + offset + length;
      drop_number++;
    end
    primitives_accepted++;
  endtask

  // Workload: steps and expected records; nothing else may appear in it
  task automatic load_workload();
    logic [511:0] word;
    int index;
    for (index = 0; index < SCRIPT_WORDS; index++) begin
      script[index] = '0;
    end
    $readmemh(case_file, script);
    if (script[0][511:504] != OP_SECTION) begin
      fail($sformatf("%s is missing or empty", case_file));
      finish_run();
    end
    for (index = 0; index < SCRIPT_WORDS; index++) begin
      word = script[index];
      case (word[511:504])
        OP_END: break;
        OP_STEP: begin
          steps.push_back(word[174:0]);
          step_vertex.push_back(word[496]);
          step_primitive.push_back(word[497]);
        end
        OP_EXPECT: begin
          if (word[497:496] != 2'b11) begin
            fail($sformatf("word %0d expects a record of one configuration alternative only", index));
          end
          expected.push_back(word[383:0]);
        end
        OP_SECTION, OP_DRAIN, OP_RAST, OP_MEASURE: begin
        end
        default: begin
          fail($sformatf("word %0d has operation %h, which this bench does not run", index, word[511:504]));
        end
      endcase
    end
    if (index >= SCRIPT_WORDS) begin
      fail($sformatf("%s has no end", case_file));
    end
    expected_total = expected.size();
    if (steps.size() == 0 || expected_total == 0) begin
      fail($sformatf("%s has %0d steps and %0d records", case_file, steps.size(), expected_total));
    end
  endtask

  // Watchdogs
  always @(posedge clk) begin
    if (running && !finished) begin
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no step taken and no record sent for %0d cycles (%0d of %0d steps, %0d of %0d records)",
                       STALL_LIMIT, next_step, steps.size(), records, expected_total));
        finish_run();
      end
      if (cycle > limit_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", limit_cycles));
        finish_run();
      end
    end
  end

  // Main sequence
  initial begin
    real rate;
    real duty;
    real per_ready;
    longint window;

    void'($value$plusargs("workload=%s", case_file));
    void'($value$plusargs("ready=%s", ready_name));
    void'($value$plusargs("probability=%f", probability));
    void'($value$plusargs("low=%d", burst_low));
    void'($value$plusargs("period=%d", burst_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int index = 0; index < 8; index++) begin
      void'(rnd());
    end

    case (ready_name)
      "always": ready_mode = READY_ALWAYS;
      "bench": ready_mode = READY_BENCH;
      "drops": ready_mode = READY_DROPS;
      "random": ready_mode = READY_RANDOM;
      "burst": ready_mode = READY_BURST;
      default: begin
        fail($sformatf("unknown ready pattern %s", ready_name));
        finish_run();
      end
    endcase
    if (ready_mode == READY_RANDOM) begin
      if (!(probability > 0.0 && probability <= 1.0)) begin
        fail($sformatf("probability %f is outside (0, 1]", probability));
        finish_run();
      end
      threshold = int'(probability * 1000000.0);
    end
    if (ready_mode == READY_BURST && !(burst_period > 0 && burst_low >= 0 && burst_low < burst_period)) begin
      fail($sformatf("burst of %0d low edges in %0d is not a pattern", burst_low, burst_period));
      finish_run();
    end

    load_workload();
    $display("ready_rate_tb: %s, %0d steps, %0d records, ready %s, seed %0d, clk %.3f ns", case_file, steps.size(),
             expected_total, ready_name, seed, period_ns);

    // Both resets from power-up, inputs idle
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_node_id = 6'd9;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    vtx_valid = 1'b0;
    vtx_slot = '0;
    vtx_data = '0;
    prim_valid = 1'b0;
    prim_data = '0;
    rast_ready = 1'b0;
    #30.3;
    rst_n = 1'b1;
    #2.1;
    ring_rst_n = 1'b1;

    // The stream starts once the reload after the core reset is done
    while (prim_ready !== 1'b1) begin
      @(negedge clk_late);
      if (cycle > 4000) begin
        fail("prim_ready never rose after the reset");
        finish_run();
      end
    end
    last_progress = cycle;
    running = 1'b1;

    wait (finished || (next_step == steps.size() && expected.size() == 0));
    repeat (TAIL_CYCLES) @(negedge clk_late);

    window = last_edge - first_edge + 1;
    rate = real'(records) / real'(window);
    duty = real'(ready_in_window) / real'(window);
    per_ready = real'(records) / real'(ready_in_window);
    $display("ready_rate_tb: %0d records from edge %0d to %0d, %0d ready edges, %0d primitives",
             records, first_edge, last_edge, ready_in_window, primitives_accepted);
    if (ready_mode == READY_DROPS) begin
      $display("ready_rate_tb: %0d drops armed", drop_number);
    end
    $display("FIGURE records %0d", records);
    $display("FIGURE cycles %0d", window);
    $display("FIGURE ready_cycles %0d", ready_in_window);
    $display("FIGURE records_per_cycle %.4f", rate);
    $display("FIGURE ready_duty %.4f", duty);
    $display("FIGURE records_per_ready_cycle %.4f", per_ready);

    if (records != expected_total) begin
      fail($sformatf("%0d records sent, the workload expects %0d", records, expected_total));
    end
    if (ready_mode == READY_ALWAYS && records != window) begin
      fail($sformatf("%0d records in %0d cycles with the rasterizer always ready, below one a cycle", records, window));
    end
    finish_run();
  end

endmodule
