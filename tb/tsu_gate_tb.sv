// Clock gating testbench of Bamako-TSU
`timescale 1ns/1ps

// Edges of every clock gate, counted while the bench judges them
package gate_count;
  bit          judging = 1'b0;
  int unsigned ticks [string];
  bit          passed [string];
  logic        enabled [string];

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
  input logic ENA,
  input logic GCLK
);

  string name;

  initial begin
    name = gate_count::gate_name($sformatf("%m"));
    gate_count::ticks[name] = 0;
    gate_count::passed[name] = 1'b0;
    gate_count::enabled[name] = ENA;
  end

  always @(ENA) begin
    gate_count::enabled[name] = ENA;
  end

  always @(posedge GCLK) begin
    gate_count::passed[name] = 1'b1;
    if (gate_count::judging) begin
      gate_count::ticks[name]++;
    end
  end

endmodule

// The probe is bound into every kit clock gate, so this bench reaches inside
// the design and stands beside the port-only top-level testbench, never in its
// place. The cell keeps its name and instance path in the RTL and in a
// flattened copy of it, so both give the same counts. The flattened copy keeps
// no other internal name, so the freeze copies are read from the enables of
// the gates that they alone control.
bind ICGx1_ASAP7_75t_R gate_probe probe (.ENA(ENA), .GCLK(GCLK));

module tsu_gate_tb;

  localparam int PRIMITIVES = 150;
  localparam int SLOTS = 16;
  localparam int DRAIN_EDGES = 40;
  localparam int MAX_ERRORS = 20;
  localparam int HISTORY = 24;
  localparam logic [5:0] NODE = 6'd5;
  localparam int SHARED_ENTRIES = 7;
  localparam string SRAM_COPIES [4] = '{"copy_a_low", "copy_a_high", "copy_b_low", "copy_b_high"};
  localparam int X_ENTRIES = 12;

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
  int unsigned ring_state = 32'h1;
  int          errors = 0;
  bit          finished = 1'b0;

  // Gate rules
  // A chain gate sits in the freeze group and passes exactly the advances on
  // which an item taken at the port some advances earlier reaches its stage
  // (the pipeline table, edge 0 the primitive's transfer). Both views of a
  // triangle pass the view pipe, one advance apart, and the shared multiplier
  // takes two passes. A queue entry is a chain gate that serves every
  // modulo-th item. A turn entry is a chain gate that serves the advances on
  // which its store's pointer names it, one in modulo. The other kinds are
  // judged per edge of their condition or counted per item at the end of a
  // window.
  typedef enum int {
    CHAIN,    // freeze group, fed from the vertex or primitive port
    TURN,     // chain gate of a store whose pointer turns on every advance
    CONTROL,  // freeze group, passes every advance
    OUTPUT,   // output register, passes every edge with rast_ready or an empty register
    RECORD,   // output queue entry, one record in modulo, never on a frozen edge
    COPY,     // active set, one edge per reload and per commit
    SHADOW,   // ring shadow register, one edge per acknowledged write to its address
    COMMIT    // ring committed set, one edge per acknowledged COMMIT
  } kind_t;

  typedef struct {
    kind_t       kind;
    bit          vertex;
    logic [31:0] delays;
    int          modulo;
    int          index;
  } rule_t;

  rule_t rules [string];
  string freeze_names [$];

  function automatic logic [31:0] advances_of(int first, int last);
    logic [31:0] mask;
    mask = '0;
    for (int delay = first; delay <= last; delay++) begin
      mask[delay] = 1'b1;
    end
    return mask;
  endfunction

  task automatic add_rule(string gate, kind_t kind, bit vertex, logic [31:0] delays, int modulo, int index);
    rule_t rule;
    rule.kind = kind;
    rule.vertex = vertex;
    rule.delays = delays;
    rule.modulo = modulo;
    rule.index = index;
    rules[gate] = rule;
  endtask

  task automatic chain(string gate, bit vertex, int first, int last);
    add_rule(gate, CHAIN, vertex, advances_of(first, last), 0, 0);
  endtask

  initial begin
    // Vertex port and write pipeline
    add_rule("vertex_port.gate_control", CONTROL, 0, '0, 0, 0);
    chain("vertex_port.gate_stage2", 1, 1, 1);
    chain("vertex_port.gate_stage3", 1, 2, 2);
    chain("vertex_port.gate_stage4", 1, 3, 3);

    // Primitive port, buffer and select
    add_rule("primitive_port.gate_control", CONTROL, 0, '0, 0, 0);
    chain("primitive_port.gate_second", 0, 1, 1);
    // SRAM port gates: copy A reads v0 one advance after the primitive's
    // transfer and v2 one advance later, copy B reads v1 one advance after
    // it, and both copies write a vertex three advances after its transfer.
    // The buffer's freeze copy has no control gate, so it shows only
    // through these rules.
    foreach (SRAM_COPIES[index]) begin
      chain({"vertex_buffer.", SRAM_COPIES[index], ".read_gate"}, 0, 1, (SRAM_COPIES[index][5] == "a") ? 2 : 1);
      chain({"vertex_buffer.", SRAM_COPIES[index], ".write_gate"}, 1, 3, 3);
    end
    add_rule("vertex_select.gate_control", CONTROL, 0, '0, 0, 0);
    chain("vertex_select.gate_first", 0, 1, 1);
    chain("vertex_select.gate_second", 0, 2, 2);
    chain("vertex_select.gate_middle", 0, 3, 3);

    // Shared stage
    add_rule("shared_stage.control_gate", CONTROL, 0, '0, 0, 0);
    chain("shared_stage.stage1_gate", 0, 4, 4);
    chain("shared_stage.z_add_gate", 0, 5, 5);
    chain("shared_stage.delta_gate", 0, 6, 6);
    chain("shared_stage.partial_gate", 0, 7, 8);
    chain("shared_stage.sum_gate", 0, 8, 9);
    chain("shared_stage.product1_gate", 0, 9, 9);
    chain("shared_stage.product2_gate", 0, 10, 10);
    chain("shared_stage.nx_align_gate", 0, 11, 11);
    chain("shared_stage.nx_add_gate", 0, 12, 12);
    chain("shared_stage.nx_gate", 0, 13, 13);
    for (int entry = 0; entry < SHARED_ENTRIES; entry++) begin
      add_rule($sformatf("shared_stage.queue[%0d].entry_gate", entry), CHAIN, 0, advances_of(4, 4),
               SHARED_ENTRIES, entry);
    end

    // View pipe
    add_rule("view_stage.control_gate", CONTROL, 0, '0, 0, 0);
    chain("view_stage.hold_gate", 0, 4, 4);
    chain("view_stage.stage1_gate", 0, 4, 5);
    for (int stage = 2; stage <= 13; stage++) begin
      chain($sformatf("view_stage.data_gates[%0d].stage_gate", stage), 0, stage + 3, stage + 4);
    end
    for (int entry = 0; entry < X_ENTRIES; entry++) begin
      add_rule($sformatf("view_stage.x_store[%0d].entry_gate", entry), TURN, 0, advances_of(4, 5), X_ENTRIES, entry);
    end

    // Output register, nine gates on one enable
    add_rule("output_stage.output_gate", OUTPUT, 0, '0, 0, 0);
    for (int group = 0; group < 8; group++) begin
      add_rule($sformatf("output_stage.g_output[%0d].data_gate", group), OUTPUT, 0, '0, 0, 0);
    end

    // Configuration
    add_rule("configuration.cfg_gate", COPY, 0, '0, 0, 0);
    for (int address = 0; address <= 8; address++) begin
      add_rule($sformatf("ring.g_shadow[%0d].shadow_gate", address), SHADOW, 0, '0, 0, address);
    end
    add_rule("ring.committed_gate", COMMIT, 0, '0, 0, 0);
  end

  // The output queue's depth is the design's parameter, so its entry rules are
  // made from the gates found, which must be numbered from 0 without a gap.
  // Run once the probes and the fixed rules stand.
  task automatic complete_rules();
    foreach (rules[gate]) begin
      if (rules[gate].kind == CONTROL) begin
        freeze_names.push_back(gate);
      end
    end
    add_record_rules();
  endtask

  task automatic add_record_rules();
    int entry;
    int depth;
    depth = 0;
    foreach (gate_count::ticks[gate]) begin
      if ($sscanf(gate, "output_stage.g_entry[%d].entry_gate", entry) == 1) begin
        depth++;
      end
    end
    for (entry = 0; entry < depth; entry++) begin
      string gate;
      gate = $sformatf("output_stage.g_entry[%0d].entry_gate", entry);
      if (!gate_count::ticks.exists(gate)) begin
        fail($sformatf("output queue entry gates are not numbered 0 to %0d", depth - 1));
      end
      add_rule(gate, RECORD, 0, '0, depth, entry);
    end
    if (depth < 2) begin
      fail($sformatf("%0d output queue entry gates found", depth));
    end
    $display("output queue of %0d entries", depth);
  endtask

  function automatic bit in_freeze_group(kind_t kind);
    return kind == CHAIN || kind == TURN || kind == CONTROL || kind == RECORD;
  endfunction

  // Entry that the x store's pointer names before the next edge, -1 until a
  // write in the judged stretch shows it, and the edges due to each entry
  int turn = -1;
  int turn_ticks [string];

  // Items, records and ring transfers seen while judging
  int vertices = 0;
  int primitives = 0;
  int records = 0;
  int edges = 0;
  int advances = 0;
  int output_edges = 0;
  int reloads = 0;
  int commits = 0;
  int shadow_writes [9];
  int refused = 0;
  bit counting = 1'b0;
  bit vertex_taken = 1'b0;
  bit primitive_taken = 1'b0;

  // Records kept by tag and view for the gradient pairs
  bit           capturing = 1'b0;
  logic [383:0] captured [logic [16:0]];

  // Items taken on the last advances, newest first: 1 for a vertex, and the
  // primitive's number since the reset or -1
  bit vertex_history [HISTORY];
  int primitive_history [HISTORY];

  // Random numbers, one sequence each for the traffic, the stalls and the ring,
  // so that the order in which processes wake does not change the run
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

  function automatic int unsigned ring_range(int unsigned low, int unsigned high);
    ring_state = xorshift(ring_state);
    return low + (ring_state % (high - low + 1));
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

  // Freeze state before an edge, one bit per copy that holds
  // A control gate's enable is its unit's freeze copy inverted, and vtx_ready
  // is the emitter's, loaded from the same next state. The late copy of the
  // view pipe has no control gate, so it shows only through the chain rules
  // of stages 7 to 13.

  function automatic logic [15:0] freeze_state(bit ready);
    logic [15:0] holding;
    holding = '0;
    foreach (freeze_names[index]) begin
      holding[index] = gate_count::enabled.exists(freeze_names[index]) ? gate_count::enabled[freeze_names[index]] !== 1'b1
                                                                          : 1'b1;
    end
    holding[freeze_names.size()] = !ready;
    return holding;
  endfunction

  function automatic string freeze_text(logic [15:0] holding);
    string closed;
    string open;
    closed = "";
    open = "";
    foreach (freeze_names[index]) begin
      if (holding[index]) begin
        closed = {closed, " ", freeze_names[index]};
      end else begin
        open = {open, " ", freeze_names[index]};
      end
    end
    if (holding[freeze_names.size()]) begin
      closed = {closed, " vtx_ready"};
    end else begin
      open = {open, " vtx_ready"};
    end
    return $sformatf("closed:%s; open:%s", closed, open);
  endfunction

  function automatic bit chain_due(rule_t rule);
    for (int delay = 1; delay <= HISTORY; delay++) begin
      if (rule.delays[delay]) begin
        if (rule.vertex) begin
          if (vertex_history[delay - 1]) begin
            return 1'b1;
          end
        end else if (primitive_history[delay - 1] >= 0 &&
                     (rule.kind != CHAIN || rule.modulo == 0 ||
                      primitive_history[delay - 1] % rule.modulo == rule.index)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic clear_history();
    for (int index = 0; index < HISTORY; index++) begin
      vertex_history[index] = 1'b0;
      primitive_history[index] = -1;
    end
    turn = -1;
  endtask

  function automatic string word(bit passed);
    string text;
    text = passed ? "passed" : "held";
    return text;
  endfunction

  // Judges the edge just passed against the state before it
  // Every freeze-group gate must close on the edge on which any freeze flop
  // holds (design review G2), so one copy loaded from another state shows as
  // a gate that passes while the others hold, or as a control gate closed
  // while no flop holds.
  task automatic judge_edge(logic [15:0] holding, bit output_open);
    bit held;
    bit expected;
    bit seen;
    bit turn_due;
    bit turn_seen;
    held = holding != '0;
    if (held && holding != (16'(1) << (freeze_names.size() + 1)) - 16'(1)) begin
      fail($sformatf("freeze copies disagree (%s)", freeze_text(holding)));
    end

    // The pointer's phase is taken from the first entry that passes in a
    // judged stretch, so that write itself is judged only as some entry.
    turn_due = 1'b0;
    turn_seen = 1'b0;
    foreach (rules[gate]) begin
      if (rules[gate].kind == TURN && gate_count::passed.exists(gate)) begin
        turn_due |= chain_due(rules[gate]);
        if (gate_count::passed[gate]) begin
          turn_seen = 1'b1;
          if (turn < 0 && !held) begin
            turn = rules[gate].index;
          end
        end
      end
    end
    if (!held && turn < 0 && turn_due && !turn_seen) begin
      fail("no x store entry passed the advance of a view entering stage 1");
    end

    foreach (rules[gate]) begin
      if (!gate_count::passed.exists(gate) || rules[gate].kind == CONTROL) begin
        continue;
      end
      seen = gate_count::passed[gate];
      case (rules[gate].kind)
        CHAIN:   expected = !held && chain_due(rules[gate]);
        TURN:    expected = !held && chain_due(rules[gate]) && turn == rules[gate].index;
        OUTPUT:  expected = output_open;
        RECORD:  expected = seen && !held;
        default: expected = seen;
      endcase
      if (rules[gate].kind == TURN && expected) begin
        turn_ticks[gate]++;
      end
      if (held && seen && in_freeze_group(rules[gate].kind)) begin
        fail($sformatf("gate %s passed an edge on which the freeze holds (%s)", gate, freeze_text(holding)));
      end else if (seen != expected) begin
        fail($sformatf("gate %s %s an edge it should have %s%s", gate, word(seen), word(expected),
                       (rules[gate].kind inside {CHAIN, TURN} && !held) ? " (no freeze holds)" : ""));
      end
    end

    if (held) begin
      if (vertex_taken || primitive_taken) begin
        fail($sformatf("a vertex or primitive was taken on a frozen edge (%s)", freeze_text(holding)));
      end
    end else begin
      if (turn >= 0) begin
        turn = (turn + 1) % X_ENTRIES;
      end
      for (int index = HISTORY - 1; index > 0; index--) begin
        vertex_history[index] = vertex_history[index - 1];
        primitive_history[index] = primitive_history[index - 1];
      end
      vertex_history[0] = vertex_taken;
      primitive_history[0] = primitive_taken ? primitives - 1 : -1;
    end
  endtask

  // Core clock
  // An edge is judged only when the logic is surely out of reset, which is
  // from the fourth edge with rst_n high (two-flop synchronizer and one more
  // register). The gates are open in reset, so those edges say nothing.
  int   high_edges = 0;
  logic clk_late;

  initial begin
    logic [15:0] holding;
    bit         output_open;
    bit         judged;
    clk = 1'b0;
    clk_late = 1'b0;
    clear_history();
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
      output_open = rast_ready === 1'b1 || rast_valid !== 1'b1;
      holding = freeze_state(vtx_ready === 1'b1);
      judged = counting && high_edges >= 4;
      gate_count::judging = judged;
      if (judged) begin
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
        if (holding == '0) begin
          advances++;
        end
        if (output_open) begin
          output_edges++;
        end
      end else begin
        clear_history();
      end
      if (capturing && rast_valid === 1'b1 && rast_ready === 1'b1) begin
        captured[{rast_data[15:0], rast_data[16]}] = rast_data;
      end
      foreach (gate_count::passed[gate]) begin
        gate_count::passed[gate] = 1'b0;
      end
      clk = 1'b1;
      clk_late = 1'b1;
      #(period_ns / 2.0);
      if (judged && !finished) begin
        judge_edge(holding, output_open);
      end
      clk = 1'b0;
      #0.010;
      clk_late = 1'b0;
    end
  end

  // Ring clock
  logic ring_late;

  initial begin
    ring_clk = 1'b0;
    ring_late = 1'b0;
    #1.7;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = 1'b1;
      ring_late = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #0.010;
      ring_late = 1'b0;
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

  // The pattern is read 1 ps after the other processes of the falling edge,
  // so a change of stalls in the same step takes effect on the same cycle in
  // every simulator.
  always @(negedge clk_late) begin
    #0.001;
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

  // Ring packets to this node and their answers
  logic [31:0] status = '0;

  task automatic ring_packet(bit write, logic [7:0] addr, logic [31:0] data);
    @(negedge ring_late);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_node = NODE;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge ring_late);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  always @(negedge ring_clk) begin
    if (counting && ring_out_valid === 1'b1 && ring_out_node === NODE) begin
      if (ring_out_write === 1'b1) begin
        if (ring_out_ack === 1'b1 && ring_out_addr <= 8'h08) begin
          shadow_writes[ring_out_addr]++;
        end else if (ring_out_ack === 1'b1 && ring_out_addr == 8'h10) begin
          commits++;
        end else if (ring_out_ack !== 1'b1) begin
          refused++;
        end
      end else if (ring_out_addr == 8'h11) begin
        status = ring_out_data;
      end
    end
  end

  task automatic read_status();
    ring_packet(1'b0, 8'h11, 32'h0);
  endtask

  task automatic wait_ring_idle(string what);
    int polls;
    polls = 0;
    read_status();
    while (status[0] !== 1'b0 && !finished) begin
      polls++;
      if (polls > 200) begin
        fail($sformatf("ring node still busy %s (STATUS %h)", what, status));
        return;
      end
      read_status();
    end
  endtask

  function automatic logic [31:0] default_value(int address);
    if (address == 8) begin
      return 32'h0000_0010;
    end
    return (address % 2 == 0) ? 32'h0800_0800 : 32'h07FF_07FF;
  endfunction

  // Writes a few shadow registers with the values they hold, one write to an
  // unlisted address and one to a committed copy (both acknowledged, neither
  // loads a register), COMMIT, and one shadow write while busy, which is
  // refused. The set stays as it was, so the traffic's records do not change.
  task automatic ring_session();
    int address;
    repeat (ring_range(20, 200)) next_cycle();
    wait_ring_idle("before the session");
    repeat (ring_range(3, 6)) begin
      address = ring_range(0, 8);
      ring_packet(1'b1, 8'(address), default_value(address));
    end
    ring_packet(1'b1, 8'h0A, ring_range(0, 32'hFFFF));
    ring_packet(1'b1, 8'h20 + 8'(ring_range(0, 8)), ring_range(0, 32'hFFFF));
    ring_packet(1'b1, 8'h10, 32'h0);
    address = ring_range(0, 8);
    ring_packet(1'b1, 8'(address), default_value(address));
    wait_ring_idle("after the commit");
    if (status[1] !== 1'b1) begin
      fail($sformatf("commit done not set after the commit (STATUS %h)", status));
    end
  endtask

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

  // Edges a gate should have passed in the window
  function automatic int expected_ticks(string gate, rule_t rule);
    int items;
    int per_item;
    case (rule.kind)
      CONTROL: return advances;
      OUTPUT:  return output_edges;
      COPY:    return reloads + commits;
      SHADOW:  return shadow_writes[rule.index];
      COMMIT:  return commits;
      RECORD:  return records / rule.modulo + ((rule.index < records % rule.modulo) ? 1 : 0);
      TURN:    return turn_ticks.exists(gate) ? turn_ticks[gate] : 0;
      default: begin
        per_item = $countones(rule.delays);
        if (rule.vertex) begin
          items = vertices;
        end else if (rule.modulo == 0) begin
          items = primitives;
        end else begin
          items = primitives / rule.modulo + ((rule.index < primitives % rule.modulo) ? 1 : 0);
        end
        return per_item * items;
      end
    endcase
  endfunction

  // Compares each gate's edges with what passed it, then clears
  task automatic check_window(string window);
    int expected;
    int matched;
    int frozen;
    int idle;
    int writes;

    // The window must hold frozen edges, advances with no view entering and
    // ring writes, or the counts would prove little.
    frozen = edges - advances;
    idle = advances - 2 * primitives;
    writes = 0;
    foreach (shadow_writes[address]) begin
      writes += shadow_writes[address];
    end
    $display("window %s: %0d edges, %0d frozen, %0d advances with no view entering, %0d vertices, %0d primitives, %0d records",
             window, edges, frozen, idle, vertices, primitives, records);
    $display("window %s: %0d shadow writes, %0d commits, %0d refused writes, %0d reloads", window, writes, commits,
             refused, reloads);
    if (primitives == 0 || records == 0 || frozen <= 0 || idle <= 0 || writes == 0 || commits == 0 || refused == 0) begin
      fail($sformatf("window %s: the traffic lacked records, freezes, gaps or ring writes", window));
    end

    matched = 0;
    foreach (rules[gate]) begin
      expected = expected_ticks(gate, rules[gate]);
      if (!gate_count::ticks.exists(gate)) begin
        fail($sformatf("window %s: no clock gate %s in the design", window, gate));
      end else if (gate_count::ticks[gate] != expected) begin
        fail($sformatf("window %s: gate %s clocked %0d times (expected %0d)", window, gate, gate_count::ticks[gate],
                       expected));
      end else begin
        matched++;
      end
    end
    foreach (gate_count::ticks[gate]) begin
      if (!rules.exists(gate)) begin
        fail($sformatf("window %s: clock gate %s has no rule", window, gate));
      end
    end
    $display("window %s: %0d of %0d gates clocked as their rules say, %0d gates in the design", window, matched,
             rules.size(), gate_count::ticks.size());

    foreach (gate_count::ticks[gate]) begin
      gate_count::ticks[gate] = 0;
    end
    turn_ticks.delete();
    vertices = 0;
    primitives = 0;
    records = 0;
    edges = 0;
    advances = 0;
    output_edges = 0;
    reloads = 0;
    commits = 0;
    refused = 0;
    foreach (shadow_writes[address]) begin
      shadow_writes[address] = 0;
    end
  endtask

  // Ring sessions run in a process of their own, started for each window,
  // beside the traffic of that window.
  bit ring_start = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    forever begin
      wait (ring_start);
      ring_start = 1'b0;
      ring_session();
      ring_done = 1'b1;
    end
  end

  // One window: the reload after a reset, bursts with gaps and freezes, and a
  // ring session with a commit while the traffic runs
  task automatic window_traffic();
    wait_ready();
    reloads++;
    fill_slots();
    stalls = 1'b1;
    ring_done = 1'b0;
    ring_start = 1'b1;
    traffic(PRIMITIVES);
    wait (ring_done || finished);
    drain();
  endtask

  // Gradient symmetry
  // A triangle and the same triangle with v1 and v2 swapped must give the
  // same depth gradients bit for bit, because the area, its reciprocal and nx
  // and ny all change sign and every step is sign-symmetric. With z0 = z1 the
  // first product of nx is zero, and z2 and y1 are chosen so that the second
  // lies just above the smallest normal (exponent 1) and the area is 1. Then
  // one triangle forms nx as zero minus that product and the other as the
  // product minus zero, and dzdx carries nx at the bottom of the normal range,
  // which the random traffic never reaches. The gates are not judged here.
  localparam int PAIRS = 24;
  localparam logic [31:0] Z_TINY = 32'h0380_0000;

  function automatic logic [127:0] vertex_at(logic [19:0] x, logic [19:0] y, logic [31:0] z);
    return {4'd0, 32'h3F80_0000, z, y, 20'd0, x};
  endfunction

  task automatic put_vertex(int slot, logic [127:0] vertex);
    vtx_valid = 1'b1;
    vtx_slot = 7'(slot);
    vtx_data = vertex;
    do begin
      next_cycle();
    end while (!vertex_taken && !finished);
    vtx_valid = 1'b0;
  endtask

  task automatic put_primitive(int slot0, int slot1, int slot2, int tag);
    prim_valid = 1'b1;
    prim_data = {3'd0, 16'(tag), 7'(slot2), 7'(slot1), 7'(slot0)};
    do begin
      next_cycle();
    end while (!primitive_taken && !finished);
    prim_valid = 1'b0;
  endtask

  task automatic gradient_pairs();
    int          rise;
    int          step;
    int          lowest;
    logic [16:0] key;
    logic [16:0] mirror;
    capturing = 1'b1;
    captured.delete();
    for (int pair = 0; pair < PAIRS; pair++) begin
      // dz2 = step * 2^-143 and fy1 = rise / 256, their product in [2^-126, 2^-125)
      rise = rnd_range(40, 63);
      step = rnd_range((2 ** 25) / rise + 1, 2 ** 20 - 1);
      put_vertex(0, vertex_at(20'd0, 20'd0, Z_TINY));
      put_vertex(1, vertex_at(20'd256, 20'(rise), Z_TINY));
      put_vertex(2, vertex_at(20'd0, 20'd256, Z_TINY + 32'(step)));
      put_primitive(0, 1, 2, 16'h7000 + 2 * pair);
      put_primitive(0, 2, 1, 16'h7000 + 2 * pair + 1);
    end
    drain();
    capturing = 1'b0;

    lowest = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int view = 0; view < 2; view++) begin
        key = {16'h7000 + 16'(2 * pair), 1'(view)};
        mirror = {16'h7000 + 16'(2 * pair + 1), 1'(view)};
        if (!captured.exists(key) || !captured.exists(mirror)) begin
          fail($sformatf("gradient pair %0d view %0d: a record is missing", pair, view));
        end else if (captured[key][239:176] != captured[mirror][239:176]) begin
          fail($sformatf("gradient pair %0d view %0d: dzdx %h and dzdy %h, with v1 and v2 swapped %h and %h", pair,
                         view, captured[key][207:176], captured[key][239:208], captured[mirror][207:176],
                         captured[mirror][239:208]));
        end else if (captured[key][206:199] == 8'd1) begin
          lowest++;
        end
      end
    end
    $display("gradient pairs: %0d of %0d views with dzdx at exponent 1, each equal to its mirror's", lowest, 2 * PAIRS);
    if (lowest < PAIRS) begin
      fail("gradient pairs: too few views reached exponent 1");
    end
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
    ring_state = 32'h6A09_E667 ^ (seed * 32'h0101_0101);
    for (int index = 0; index < 8; index++) begin
      void'(rnd());
      stall_state = xorshift(stall_state);
      ring_state = xorshift(ring_state);
    end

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
    foreach (shadow_writes[address]) begin
      shadow_writes[address] = 0;
    end
    $display("tsu_gate_tb: seed %0d, clk %.3f ns", seed, period_ns);

    // The ring reset ends first, so that its clear of the shadow and committed
    // sets is over before the first judged edge.
    #20;
    ring_rst_n = 1'b1;
    #20;
    complete_rules();
    next_cycle();
    rst_n = 1'b1;

    // Window A: counted from the reset on
    counting = 1'b1;
    window_traffic();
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
    window_traffic();
    check_window("B");

    counting = 1'b0;
    gradient_pairs();

    finish_run();
  end

endmodule
