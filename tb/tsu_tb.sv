// Self-checking top-level testbench of Bamako-TSU
`timescale 1ns/1ps

module tsu_tb;

  // Script operations, one 512-bit word each: [511:504] operation, [503:496] flags,
  // [495:464], [463:432] and [431:400] arguments, [383:0] payload. A step holds the
  // vertex record in [127:0], its slot in [134:128] and the primitive word in [174:135].
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_STEP = 8'h01;
  localparam logic [7:0] OP_EXPECT = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_RING = 8'h05;
  localparam logic [7:0] OP_RING_SYNC = 8'h06;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h07;
  localparam logic [7:0] OP_SELECT = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_RING_RESET = 8'h0A;
  localparam logic [7:0] OP_RAST = 8'h0B;
  localparam logic [7:0] OP_ARM_DROP = 8'h0C;
  localparam logic [7:0] OP_SECTION = 8'h0D;
  localparam logic [7:0] OP_MEASURE = 8'h0E;

  localparam int SCRIPT_WORDS = 131072;
  localparam int OP_TIMEOUT = 20000;
  localparam int MAX_ERRORS = 20;

  // Reset phases of an edge, seen from the pins
  localparam int PHASE_RUN = 0;
  localparam int PHASE_UNSURE = 1;
  localparam int PHASE_RESET = 2;

  // Knowledge of the ring node's busy and done bits
  localparam int KNOWN_0 = 0;
  localparam int KNOWN_1 = 1;
  localparam int UNKNOWN = 2;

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
  string       test_name = "workload";
  string       case_folder = "";
  string       case_file = "";
  int          seed = 1;
  real         period_ns = 1.0;
  real         ring_period_ns = 5.0;
  int unsigned rng_state = 32'h1;

  logic [511:0] script [SCRIPT_WORDS];
  int           op_index = 0;
  int           section = 0;
  int           errors = 0;
  bit           finished = 1'b0;
  bit           trace = 1'b0;

  // Clock edge bookkeeping
  longint cycle = 0;
  longint ring_cycle = 0;
  realtime clk_rise_time = 0.0;
  realtime ring_rise_time = 0.0;
  bit     edge_check_armed = 1'b0;

  int     core_low_edges = 0;
  int     core_high_edges = 1000;
  int     core_phase = PHASE_RUN;
  int     ring_low_edges = 0;
  int     ring_high_edges = 1000;
  int     ring_phase = PHASE_RUN;
  bit     ring_clear_pending = 1'b0;
  bit     core_started = 1'b0;
  bit     primitive_taken = 1'b0;
  bit     ring_started = 1'b0;

  // Expected records, two alternatives
  logic [383:0] expect_a [$];
  int           tag_a [$];
  logic [383:0] expect_b [$];
  int           tag_b [$];
  bit           alive_a = 1'b1;
  bit           alive_b = 1'b1;
  int           chose_a = 0;
  int           chose_b = 0;

  // Every record of each alternative since the last drain, to judge whether a fork
  // of two configuration sets can tell them apart
  logic [383:0] fork_a [$];
  logic [383:0] fork_b [$];
  bit           forked = 1'b0;

  longint accept_edge [int];
  bit     head_offered = 1'b0;

  // Rasterizer side
  int     rast_mode = 0;
  int     rast_param1 = 0;
  int     rast_param2 = 0;
  bit     drop_armed = 1'b0;
  int     drop_offset = 0;
  int     drop_length = 0;
  longint drop_start = -1;
  longint drop_end = -1;
  bit     hold_check = 1'b0;
  logic [383:0] hold_data = '0;
  longint records_seen = 0;

  // Workload figures
  bit     measuring = 1'b0;
  longint measured_records = 0;
  longint first_record_edge = -1;
  longint last_record_edge = -1;
  longint worst_latency = -1;
  longint latency_samples = 0;

  // Ring requests from the script
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [5:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
  } packet_t;

  packet_t ring_queue [$];
  int      ring_queue_expect [$];
  int      ring_outstanding = 0;
  bit      ring_probe = 1'b0;
  int      ring_resets_running = 0;
  int      ring_probe_count = 0;
  bit      last_write_ack = 1'b0;
  logic [31:0] last_status = '0;

  // Model of the register node
  logic [31:0] shadow [9];
  logic [31:0] committed [9];
  int          busy_state = UNKNOWN;
  longint      commit_edge = 0;
  int          commit_tag = -1;
  bit          commit_open = 1'b0;
  int          last_tag = -1;
  int          done_state = UNKNOWN;
  bit          reload_possible = 1'b1;
  bit          refused_known = 1'b0;
  int          refused = 0;

  // Random numbers
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
    return low + (rnd() % (high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s op %0d section %0d: %s", $realtime, test_name, op_index, section, message);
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
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
      $finish;
    end
  endtask

  // Register masks and defaults
  function automatic logic [31:0] register_mask(int index);
    return (index == 8) ? 32'h0000_001F : 32'h0FFF_0FFF;
  endfunction

  function automatic logic [31:0] register_default(int index);
    if (index == 8) begin
      return 32'h0000_0010;
    end
    return (index % 2 == 0) ? 32'h0800_0800 : 32'h07FF_07FF;
  endfunction

  task automatic model_defaults();
    for (int index = 0; index < 9; index++) begin
      shadow[index] = register_default(index);
      committed[index] = register_default(index);
    end
    busy_state = UNKNOWN;
    done_state = UNKNOWN;
    refused_known = 1'b0;
  endtask

  // Inputs are driven 10 ps after the falling edge. Changed in the same time step
  // as the edge, they raced the latch of the clock-gate model in the simulator and
  // gave a shadow register a write that no packet asked for.
  localparam real DRIVE_SKEW_NS = 0.010;
  logic clk_late;
  logic ring_late;

  always @(posedge clk) begin
    clk_late = 1'b1;
  end

  always @(negedge clk) begin
    #(DRIVE_SKEW_NS);
    clk_late = 1'b0;
  end

  always @(posedge ring_clk) begin
    ring_late = 1'b1;
  end

  always @(negedge ring_clk) begin
    #(DRIVE_SKEW_NS);
    ring_late = 1'b0;
  end

  // Core clock
  // The reset phase of each edge is judged from the pin. A two-flop synchronizer and
  // a synchronous reset put the logic surely in reset from the fourth edge with the
  // pin low to the second edge after it rises, and surely out of it from the fourth.
  // Edges in between may go either way.
  initial begin
    clk = 1'b0;
    clk_late = 1'b0;
    #0.001;
    forever begin
      #(period_ns / 2.0);
      if (rst_n === 1'b0) begin
        core_low_edges++;
        core_high_edges = 0;
      end else begin
        if (core_low_edges > 0) begin
          core_high_edges = 1;
          core_low_edges = 0;
        end else begin
          core_high_edges++;
        end
      end
      core_phase = PHASE_RUN;
      if (core_low_edges >= 4 || (core_high_edges >= 1 && core_high_edges <= 2)) begin
        core_phase = PHASE_RESET;
      end else if (core_low_edges >= 1 || core_high_edges == 3) begin
        core_phase = PHASE_UNSURE;
      end
      if (core_low_edges >= 4) begin
        core_started = 1'b1;
      end
      if (core_phase == PHASE_RESET && (vtx_ready !== 1'b0 || prim_ready !== 1'b0)) begin
        fail($sformatf("ready %b/%b on an edge with the core in reset", vtx_ready, prim_ready));
      end
      if (core_high_edges == 4 && vtx_ready !== 1'b1) begin
        fail("vtx_ready is not 1 in the first cycle after the core reset");
      end
      if (core_started && primitive_taken && prim_ready !== 1'b0) begin
        fail("prim_ready is 1 on the edge after a primitive transfer");
      end
      primitive_taken = prim_valid === 1'b1 && prim_ready === 1'b1;
      clk_rise_time = $realtime;
      cycle++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Ring clock, asynchronous, with a phase from the seed
  initial begin
    ring_clk = 1'b0;
    ring_late = 1'b0;
    #0.001;
    #(real'(rnd_range(1, 4999)) / 1000.0);
    forever begin
      #(ring_period_ns / 2.0);
      if (ring_rst_n === 1'b0) begin
        ring_low_edges++;
        ring_high_edges = 0;
      end else begin
        if (ring_low_edges > 0) begin
          ring_high_edges = 1;
          ring_low_edges = 0;
        end else begin
          ring_high_edges++;
        end
      end
      ring_phase = PHASE_RUN;
      if (ring_low_edges >= 4 || (ring_high_edges >= 1 && ring_high_edges <= 2)) begin
        ring_phase = PHASE_RESET;
      end else if (ring_low_edges >= 1 || ring_high_edges == 3) begin
        ring_phase = PHASE_UNSURE;
      end
      if (ring_low_edges == 4) begin
        ring_clear_pending = 1'b1;
        ring_started = 1'b1;
      end
      ring_rise_time = $realtime;
      ring_cycle++;
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Outputs move only on their own clock edge
  always @(vtx_ready or prim_ready or rast_valid or rast_data) begin
    if (edge_check_armed && $realtime != clk_rise_time) begin
      fail("a core output changed away from a rising edge of clk");
    end
  end

  always @(ring_out_valid or ring_out_write or ring_out_ack or ring_out_node or ring_out_addr or ring_out_data) begin
    if (edge_check_armed && $realtime != ring_rise_time) begin
      fail("a ring output changed away from a rising edge of ring_clk");
    end
  end

  always @(scan_out) begin
    if (edge_check_armed && $realtime != clk_rise_time && $realtime != ring_rise_time) begin
      fail("scan_out changed away from a clock edge");
    end
  end

  // Rasterizer link: ready pattern, hold rule, record check
  always @(negedge clk_late) begin
    longint next_edge;
    bit ready;
    next_edge = cycle + 1;
    ready = 1'b1;
    case (rast_mode)
      1: ready = (rnd() % 100) < rast_param1;
      2: ready = (next_edge % rast_param1) == rast_param2;
      default: ready = 1'b1;
    endcase
    if (next_edge >= drop_start && next_edge < drop_end) begin
      ready = 1'b0;
    end
    rast_ready = ready;
    if (!core_started) begin
      hold_check = 1'b0;
    end else begin
      check_rasterizer(next_edge, ready);
    end
  end

  task automatic check_rasterizer(longint next_edge, bit ready);
    if (core_phase == PHASE_RESET && rast_valid !== 1'b0) begin
      fail("rast_valid is 1 while the core is in reset");
    end

    if (hold_check && core_phase == PHASE_RUN && core_low_edges == 0) begin
      if (rast_valid !== 1'b1) begin
        fail("rast_valid fell before the record was taken");
      end else if (rast_data !== hold_data) begin
        fail("rast_data changed before the record was taken");
      end
    end
    hold_check = 1'b0;

    if (rast_valid === 1'b1) begin
      check_offer();
      if (ready) begin
        take_record(next_edge);
      end else begin
        hold_check = 1'b1;
        hold_data = rast_data;
      end
    end else if (rast_valid !== 1'b0 && core_phase == PHASE_RUN) begin
      fail("rast_valid is unknown");
    end
  endtask

  // Latency of a left record, counted on its first offer
  task automatic check_offer();
    longint latency;
    if (head_offered || !measuring) begin
      return;
    end
    if (alive_a && expect_a.size() > 0 && rast_data === expect_a[0] && expect_a[0][16] == 1'b0) begin
      if (accept_edge.exists(tag_a[0])) begin
        latency = cycle - accept_edge[tag_a[0]];
        latency_samples++;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
    end
    head_offered = 1'b1;
  endtask

  task automatic take_record(longint transfer_edge);
    bit match_a;
    bit match_b;
    match_a = alive_a && expect_a.size() > 0 && rast_data === expect_a[0];
    match_b = alive_b && expect_b.size() > 0 && rast_data === expect_b[0];
    records_seen++;
    head_offered = 1'b0;
    if (!match_a && !match_b) begin
      if ((!alive_a || expect_a.size() == 0) && (!alive_b || expect_b.size() == 0)) begin
        fail($sformatf("unexpected record %h", rast_data));
      end else if (alive_a && expect_a.size() > 0) begin
        fail($sformatf("record mismatch (primitive tag %0d)\n  expected %h\n  got      %h",
                       tag_a[0], expect_a[0], rast_data));
        void'(expect_a.pop_front());
        void'(tag_a.pop_front());
        if (alive_b && expect_b.size() > 0) begin
          void'(expect_b.pop_front());
          void'(tag_b.pop_front());
        end
      end else begin
        fail($sformatf("record mismatch (primitive tag %0d)\n  expected %h\n  got      %h",
                       tag_b[0], expect_b[0], rast_data));
        void'(expect_b.pop_front());
        void'(tag_b.pop_front());
      end
      return;
    end
    if (!match_a) begin
      alive_a = 1'b0;
    end
    if (!match_b) begin
      alive_b = 1'b0;
    end
    if (match_a) begin
      void'(expect_a.pop_front());
      void'(tag_a.pop_front());
    end
    if (match_b) begin
      void'(expect_b.pop_front());
      void'(tag_b.pop_front());
    end
    if (measuring) begin
      measured_records++;
      if (first_record_edge < 0) begin
        first_record_edge = transfer_edge;
      end
      last_record_edge = transfer_edge;
    end
  endtask

  task automatic clear_expected();
    expect_a.delete();
    tag_a.delete();
    expect_b.delete();
    tag_b.delete();
    fork_a.delete();
    fork_b.delete();
    forked = 1'b0;
    alive_a = 1'b1;
    alive_b = 1'b1;
    head_offered = 1'b0;
  endtask

  // Register ring: driver and checker
  packet_t sent_packet = '0;
  bit      sent_valid = 1'b0;
  bit      sent_from_script = 1'b0;
  int      sent_expect = 0;

  always @(negedge ring_late) begin
    packet_t next;
    if (ring_clear_pending) begin
      model_defaults();
      ring_clear_pending = 1'b0;
    end
    if (sent_valid && ring_started) begin
      check_ring(sent_packet, sent_from_script, sent_expect);
      if (trace && (sent_from_script || ring_probe)) begin
        $display("[%0.3f ns] ring %s 0x%02h data %h -> valid %b ack %b data %h (phase %0d, low %0d, high %0d)", $realtime,
                 sent_packet.write ? "write" : "read", sent_packet.addr, sent_packet.data, ring_out_valid, ring_out_ack,
                 ring_out_data, ring_phase, ring_low_edges, ring_high_edges);
      end
    end
    if (sent_valid && sent_from_script) begin
      ring_outstanding--;
    end

    sent_from_script = 1'b0;
    sent_expect = 0;
    if (ring_queue.size() > 0) begin
      next = ring_queue.pop_front();
      sent_expect = ring_queue_expect.pop_front();
      sent_from_script = 1'b1;
    end else if (ring_probe) begin
      next = '0;
      next.valid = 1'b1;
      next.node = ring_node_id;
      case (ring_probe_count % 4)
        0: next.addr = 8'h11;
        1: next.addr = 8'(ring_probe_count % 9);
        2: next.addr = 8'h20 + 8'(ring_probe_count % 9);
        default: next.addr = 8'h10;
      endcase
      next.data = rnd();
      ring_probe_count++;
    end else begin
      next.valid = rnd() % 2;
      next.write = rnd() % 2;
      next.ack = rnd() % 2;
      next.node = next.valid ? (ring_node_id ^ 6'(rnd_range(1, 63))) : 6'(rnd());
      next.addr = rnd();
      next.data = rnd();
    end
    ring_in_valid = next.valid;
    ring_in_write = next.write;
    ring_in_ack = next.ack;
    ring_in_node = next.node;
    ring_in_addr = next.addr;
    ring_in_data = next.data;
    sent_packet = next;
    sent_valid = 1'b1;
  end

  function automatic bit guarded(logic [7:0] addr);
    return addr <= 8'h08 || addr == 8'h10;
  endfunction

  function automatic logic [31:0] read_value(logic [7:0] addr);
    if (addr <= 8'h08) begin
      return shadow[addr];
    end
    if (addr >= 8'h20 && addr <= 8'h28) begin
      return committed[addr - 8'h20];
    end
    return 32'h0;
  endfunction

  task automatic check_ring(packet_t sent, bit from_script, int expect_code);
    packet_t seen;
    seen = {ring_out_valid, ring_out_write, ring_out_ack, ring_out_node, ring_out_addr, ring_out_data};

    // A commit is surely still running one ring cycle after its write, not later
    if (busy_state == KNOWN_1 && ring_cycle > commit_edge + 1) begin
      busy_state = UNKNOWN;
    end
    if (ring_phase == PHASE_RESET) begin
      if (seen !== '0) begin
        fail($sformatf("ring_out is %h during the ring reset", seen));
      end
      return;
    end
    if (ring_phase == PHASE_UNSURE && seen === '0) begin
      return;
    end
    if (!sent.valid) begin
      if (seen.valid !== 1'b0) begin
        fail("ring_out_valid set for an empty ring slot");
      end
      return;
    end
    if (sent.node != ring_node_id) begin
      if (seen !== sent) begin
        fail($sformatf("packet for node %0d not forwarded unchanged: sent %h, got %h", sent.node, sent, seen));
      end
      return;
    end
    if (seen.valid !== 1'b1 || seen.write !== sent.write || seen.node !== sent.node || seen.addr !== sent.addr) begin
      fail($sformatf("served packet header changed: sent %h, got %h", sent, seen));
      return;
    end
    if (!sent.write) begin
      serve_read(sent, seen, from_script);
    end else begin
      serve_write(sent, seen, from_script, expect_code);
    end
  endtask

  task automatic serve_read(packet_t sent, packet_t seen, bit from_script);
    logic [31:0] expected;
    if (seen.ack !== 1'b1) begin
      fail($sformatf("read of 0x%02h not acknowledged", sent.addr));
    end
    if (sent.addr != 8'h11) begin
      expected = read_value(sent.addr);
      if (seen.data !== expected) begin
        fail($sformatf("read of 0x%02h gave %h, expected %h", sent.addr, seen.data, expected));
      end
      return;
    end

    // Status: busy and done where known, the refused count once known
    if (seen.data[15:2] !== '0) begin
      fail($sformatf("STATUS unnamed bits set: %h", seen.data));
    end
    if (busy_state == KNOWN_0 && seen.data[0] !== 1'b0) begin
      fail("STATUS busy is 1 with no commit or reload running");
    end
    if (busy_state == KNOWN_1 && seen.data[0] === 1'b0) begin
      busy_state = reload_possible ? UNKNOWN : KNOWN_0;
    end
    if (done_state == KNOWN_1 && seen.data[1] !== 1'b1) begin
      fail("STATUS commit done cleared without a commit");
    end
    if (done_state == KNOWN_0 && seen.data[1] === 1'b1 && seen.data[0] === 1'b1 && !reload_possible) begin
      fail("STATUS commit done set while still busy");
    end
    if (done_state == KNOWN_0 && seen.data[1] === 1'b1 && busy_state == KNOWN_1) begin
      fail("STATUS commit done set while still busy");
    end
    if (commit_open && (seen.data[0] === 1'b0 || seen.data[1] === 1'b1)) begin
      check_drained();
      commit_open = 1'b0;
    end
    done_state = (seen.data[1] === 1'b1) ? KNOWN_1 : KNOWN_0;
    if (refused_known) begin
      if (seen.data[31:16] !== 16'(refused)) begin
        fail($sformatf("STATUS refused count %0d, expected %0d", seen.data[31:16], refused));
      end
    end else begin
      refused = seen.data[31:16];
      refused_known = 1'b1;
    end
    if (from_script) begin
      last_status = seen.data;
    end
  endtask

  // The output queue and register hold at most six records (the largest queue is
  // five), so more records still owed by primitives from before the COMMIT mean
  // that one of them has not left the setup pipeline.
  task automatic check_drained();
    int owed;
    owed = 0;
    for (int index = 0; index < tag_a.size(); index++) begin
      if (alive_a && tag_a[index] <= commit_tag) begin
        owed++;
      end
    end
    if (trace) begin
      $display("[%0.3f ns] commit over, %0d records of earlier primitives to come", $realtime, owed);
    end
    if (owed > 6) begin
      fail($sformatf("commit finished with %0d records of earlier primitives still to come", owed));
    end
  endtask

  task automatic serve_write(packet_t sent, packet_t seen, bit from_script, int expect_code);
    if (seen.data !== sent.data) begin
      fail($sformatf("write to 0x%02h changed the data: %h", sent.addr, seen.data));
    end
    if (!guarded(sent.addr)) begin
      if (seen.ack !== 1'b1) begin
        fail($sformatf("write to 0x%02h not acknowledged", sent.addr));
      end
      return;
    end
    if (sent.ack) begin
      if (seen.ack !== 1'b1) begin
        fail("a write that arrived acknowledged lost its ack");
      end
      return;
    end
    if (from_script) begin
      last_write_ack = seen.ack;
    end
    if (seen.ack === 1'b1) begin
      if (busy_state == KNOWN_1) begin
        fail($sformatf("write to 0x%02h acknowledged while busy", sent.addr));
      end
      if (expect_code == 2) begin
        fail($sformatf("write to 0x%02h acknowledged, expected refused", sent.addr));
      end
      if (sent.addr == 8'h10) begin
        for (int index = 0; index < 9; index++) begin
          committed[index] = shadow[index];
        end
        busy_state = KNOWN_1;
        commit_edge = ring_cycle;
        commit_tag = last_tag;
        commit_open = 1'b1;
        done_state = KNOWN_0;
      end else begin
        shadow[sent.addr] = sent.data & register_mask(sent.addr);
      end
    end else begin
      if (busy_state == KNOWN_0) begin
        fail($sformatf("write to 0x%02h refused while not busy", sent.addr));
      end
      if (expect_code == 1) begin
        fail($sformatf("write to 0x%02h refused, expected acknowledged", sent.addr));
      end
      if (refused < 16'hFFFF) begin
        refused++;
      end
    end
  endtask

  task automatic ring_send(logic write, logic [7:0] addr, logic [31:0] data, int expect_code, logic ack_in, bit other_node);
    packet_t packet;
    packet.valid = 1'b1;
    packet.write = write;
    packet.ack = ack_in;
    packet.node = other_node ? (ring_node_id ^ 6'h15) : ring_node_id;
    packet.addr = addr;
    packet.data = data;
    ring_queue.push_back(packet);
    ring_queue_expect.push_back(expect_code);
    ring_outstanding++;
  endtask

  task automatic ring_sync();
    int waited;
    waited = 0;
    while (ring_outstanding != 0) begin
      @(negedge clk_late);
      waited++;
      if (waited > OP_TIMEOUT) begin
        fail("ring requests never completed");
        return;
      end
    end
  endtask

  // Poll STATUS until the node is idle and the core takes primitives
  task automatic wait_idle(bit need_done);
    bit ready_before;
    int polls;
    polls = 0;
    forever begin
      // prim_ready is taken before the read, so busy 0 means that handshake is over
      @(negedge clk_late);
      ready_before = prim_ready === 1'b1;
      ring_send(1'b0, 8'h11, 32'h0, 0, 1'b0, 1'b0);
      ring_sync();
      if (last_status[0] === 1'b0 && ready_before) begin
        break;
      end
      polls++;
      if (polls > 400) begin
        fail($sformatf("ring node or core never became idle (STATUS %h, prim_ready %b)", last_status, prim_ready));
        return;
      end
    end
    busy_state = KNOWN_0;
    reload_possible = 1'b0;
    if (need_done && last_status[1] !== 1'b1) begin
      fail("commit done is not set after the commit");
    end
  endtask

  // Links idle with random payloads
  task automatic links_idle();
    vtx_valid = 1'b0;
    prim_valid = 1'b0;
    vtx_slot = rnd();
    vtx_data = {rnd(), rnd(), rnd(), rnd()};
    prim_data = {rnd(), rnd()};
  endtask

  // One step: drive only when every ready the step needs is 1
  task automatic do_step(logic [511:0] word);
    bit has_vertex;
    bit has_primitive;
    int waited;
    has_vertex = word[496];
    has_primitive = word[497];
    waited = 0;
    forever begin
      @(negedge clk_late);
      links_idle();
      if ((!has_vertex || vtx_ready === 1'b1) && (!has_primitive || prim_ready === 1'b1)) begin
        break;
      end
      waited++;
      if (waited > OP_TIMEOUT) begin
        fail("step never accepted");
        return;
      end
    end
    if (has_vertex) begin
      vtx_valid = 1'b1;
      vtx_slot = word[134:128];
      vtx_data = word[127:0];
    end
    if (has_primitive) begin
      prim_valid = 1'b1;
      prim_data = word[174:135];
    end
    @(posedge clk);
    if (has_primitive) begin
      accept_edge[int'(word[495:464])] = cycle;
      last_tag = int'(word[495:464]);
      if (drop_armed) begin
        drop_start = cycle + drop_offset;
        drop_end = cycle + drop_offset + drop_length;
        drop_armed = 1'b0;
      end
    end

    // Back-to-back steps keep the links driven; anything else idles them
    if (!step_follows()) begin
      @(negedge clk_late);
      links_idle();
    end
  endtask

  function automatic bit step_follows();
    logic [7:0] code;
    for (int index = op_index + 1; index < SCRIPT_WORDS; index++) begin
      code = script[index][511:504];
      if (code == OP_STEP) begin
        return 1'b1;
      end
      if (code != OP_EXPECT && code != OP_RAST && code != OP_ARM_DROP && code != OP_SECTION
          && code != OP_MEASURE && code != OP_RING) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  task automatic do_idle(int edges);
    for (int count = 0; count < edges; count++) begin
      @(negedge clk_late);
      links_idle();
    end
  endtask

  // Wait until the expected records are out; with alternatives, one must be complete
  task automatic do_drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    forever begin
      @(negedge clk_late);
      links_idle();
      if ((!alive_a || expect_a.size() == 0) && (!alive_b || expect_b.size() == 0)) begin
        break;
      end
      quiet = (rast_valid === 1'b1) ? 0 : quiet + 1;
      if (quiet > 64 && ((alive_a && expect_a.size() == 0) || (alive_b && expect_b.size() == 0))) begin
        break;
      end
      waited++;
      if (waited > OP_TIMEOUT || quiet > 400) begin
        fail($sformatf("records missing: %0d still expected", alive_a ? expect_a.size() : expect_b.size()));
        break;
      end
    end
    do_idle(8);
    check_fork();
    if (alive_a && expect_a.size() == 0 && !(alive_b && expect_b.size() == 0)) begin
      chose_a++;
    end else if (alive_b && expect_b.size() == 0 && !(alive_a && expect_a.size() == 0)) begin
      chose_b++;
    end
    clear_expected();
  endtask

  // A fork whose alternatives expect the same records cannot show which set the core used
  task automatic check_fork();
    bit same;
    if (!forked) begin
      return;
    end
    same = fork_a.size() == fork_b.size();
    for (int index = 0; same && index < fork_a.size(); index++) begin
      same = fork_a[index] === fork_b[index];
    end
    if (same) begin
      fail($sformatf("both alternatives expect the same %0d records, so the case does not tell the two sets apart",
                     fork_a.size()));
    end
  endtask

  // Core reset, optionally with a ring reset, each at a random sub-cycle offset
  task automatic core_reset(int length_cycles, bit with_ring, int ring_length_ps, int ring_delay_ps);
    int offset_ps;
    int period_ps;
    ring_sync();
    @(negedge clk_late);
    links_idle();
    period_ps = int'(period_ns * 1000.0);
    offset_ps = rnd_range(1, period_ps / 2 - 20);

    // A ring reset that starts first gets the earlier slot of the fork
    if (with_ring) begin
      ring_resets_running++;
      if (ring_delay_ps < 0) begin
        ring_delay_ps = -ring_delay_ps;
        offset_ps += ring_delay_ps;
        ring_delay_ps = -ring_delay_ps;
      end
      fork
        begin
          #(real'(ring_delay_ps + offset_ps) / 1000.0);
          ring_reset_pin(ring_length_ps);
          ring_resets_running--;
        end
      join_none
    end
    #(real'(offset_ps) / 1000.0);
    rst_n = 1'b0;
    if (trace) begin
      $display("[%0.3f ns] rst_n asserted", $realtime);
    end
    busy_state = UNKNOWN;
    reload_possible = 1'b1;
    fork
      begin
        #(real'(length_cycles) * period_ns);
        rst_n = 1'b1;
      end
    join_none

    // Offer junk on both links until the logic is surely out of reset
    forever begin
      @(negedge clk_late);
      links_idle();
      if ((rst_n === 1'b1 && core_high_edges >= 2) || finished) begin
        break;
      end
      vtx_valid = 1'b1;
      prim_valid = 1'b1;
    end
    clear_expected();
    wait (ring_resets_running == 0);
  endtask

  task automatic ring_reset_pin(int length_ps);
    ring_resets_running++;
    ring_probe = 1'b1;
    ring_rst_n = 1'b0;
    if (trace) begin
      $display("[%0.3f ns] ring_rst_n asserted", $realtime);
    end
    busy_state = UNKNOWN;
    #(real'(length_ps) / 1000.0);
    ring_rst_n = 1'b1;
    wait (ring_high_edges >= 6);
    ring_probe = 1'b0;
    ring_resets_running--;
  endtask

  task automatic ring_reset(int length_ps, bit at_once, int delay_ps);
    int offset_ps;
    if (at_once) begin
      #(real'(delay_ps) / 1000.0);
      ring_reset_pin(length_ps);
      return;
    end
    ring_sync();
    @(negedge ring_late);
    offset_ps = rnd_range(1, 2479);
    if (rnd() % 2 == 1) begin
      offset_ps += 2500;
    end
    #(real'(offset_ps) / 1000.0);
    ring_reset_pin(length_ps);
  endtask

  // Script interpreter
  task automatic run_script();
    logic [511:0] word;
    forever begin
      word = script[op_index];
      case (word[511:504])
        OP_END: begin
          return;
        end
        OP_STEP: begin
          do_step(word);
        end
        OP_EXPECT: begin
          if (word[496]) begin
            expect_a.push_back(word[383:0]);
            tag_a.push_back(int'(word[495:464]));
            fork_a.push_back(word[383:0]);
          end
          if (word[497]) begin
            expect_b.push_back(word[383:0]);
            tag_b.push_back(int'(word[495:464]));
            fork_b.push_back(word[383:0]);
          end
          if (word[497:496] != 2'b11) begin
            forked = 1'b1;
          end
        end
        OP_IDLE: begin
          do_idle(int'(word[495:464]));
        end
        OP_DRAIN: begin
          do_drain();
        end
        OP_RING: begin
          ring_send(word[496], word[7:0], word[39:8], int'(word[501:500]), word[497], word[498]);
        end
        OP_RING_SYNC: begin
          ring_sync();
        end
        OP_WAIT_IDLE: begin
          ring_sync();
          wait_idle(word[496]);
        end
        OP_SELECT: begin
          ring_sync();
          if (last_write_ack) begin
            alive_a = 1'b0;
          end else begin
            alive_b = 1'b0;
          end
        end
        OP_CORE_RESET: begin
          core_reset(int'(word[495:464]), word[496], int'(word[463:432]), int'(word[431:400]));
        end
        OP_RING_RESET: begin
          ring_reset(int'(word[495:464]), word[496], int'(word[463:432]));
        end
        OP_RAST: begin
          rast_mode = int'(word[495:464]);
          rast_param1 = int'(word[463:432]);
          rast_param2 = int'(word[431:400]);
        end
        OP_ARM_DROP: begin
          drop_armed = 1'b1;
          drop_offset = int'(word[495:464]);
          drop_length = int'(word[463:432]);
        end
        OP_SECTION: begin
          section = int'(word[495:464]);
          if (trace) begin
            $display("[%0.3f ns] section %0d", $realtime, section);
          end
        end
        OP_MEASURE: begin
          measuring = word[496];
        end
        default: begin
          fail($sformatf("unknown script operation %h", word[511:504]));
          return;
        end
      endcase
      if (finished) begin
        return;
      end
      op_index++;
      if (op_index >= SCRIPT_WORDS) begin
        fail("script has no end");
        return;
      end
    end
  endtask

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 2000000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #0.002;
    #(real'(limit_ns));
    fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
    finish_run();
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len());
    for (int index = 0; index < 8; index++) begin
      void'(rnd());
    end
    for (int index = 0; index < 9; index++) begin
      shadow[index] = register_default(index);
      committed[index] = register_default(index);
    end

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_node_id = 6'(rnd());
    rast_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    vtx_valid = 1'b0;
    prim_valid = 1'b0;
    vtx_slot = '0;
    vtx_data = '0;
    prim_data = '0;

    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    case_file = {case_folder, "/", test_name, ".hex"};
    for (int index = 0; index < SCRIPT_WORDS; index++) begin
      script[index] = '0;
    end
    $readmemh(case_file, script);
    if (script[0][511:504] != OP_SECTION) begin
      $display("BENCH FAIL %s: %s is missing or empty", test_name, case_file);
      $finish;
    end
    $display("tsu_tb: test %s, seed %0d, clk %.3f ns, ring_clk %.3f ns, node %0d",
             test_name, seed, period_ns, ring_period_ns, ring_node_id);

    // Both resets from power-up
    #(real'(rnd_range(30000, 31000)) / 1000.0);
    edge_check_armed = 1'b1;
    rst_n = 1'b1;
    #(real'(rnd_range(100, 4900)) / 1000.0);
    ring_rst_n = 1'b1;
    wait (ring_high_edges >= 4 && core_high_edges >= 4);
    wait_idle(1'b0);

    run_script();
    if (!finished) begin
      do_drain();
    end

    if (test_name == "workload") begin
      real rate;
      rate = 0.0;
      if (last_record_edge >= first_record_edge && first_record_edge >= 0) begin
        rate = real'(measured_records) / real'(last_record_edge - first_record_edge + 1);
      end
      $display("FIGURE view_records_per_cycle %.4f", rate);
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("workload: %0d records from edge %0d to %0d, %0d latency samples",
               measured_records, first_record_edge, last_record_edge, latency_samples);
      if (rate < 1.0) begin
        fail($sformatf("throughput %.4f view records per cycle, below 1.0", rate));
      end
      if (worst_latency < 0 || worst_latency > 22) begin
        fail($sformatf("latency %0d cycles, above 22", worst_latency));
      end
    end
    if (chose_a + chose_b > 0) begin
      $display("%s: alternatives resolved, old set %0d times, new set %0d times", test_name, chose_a, chose_b);
    end
    $display("%s: %0d records checked, %0d cycles", test_name, records_seen, cycle);
    finish_run();
  end

endmodule
