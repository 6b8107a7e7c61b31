// Four-state reset check: no control output of the RTL is unknown once reset has reached it
`timescale 1ns/1ps

module xcheck_tb #(
  // 0 keeps the top's own default
  parameter int OUT_QUEUE_DEPTH = 0
);

  localparam int NODE = 6'd9;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int MAX_REPORTS = 10;
  localparam int POLL_LIMIT = 200;

  localparam logic [7:0] VIEWPORT_MIN_L = 8'h00;
  localparam logic [7:0] COMMIT = 8'h10;
  localparam logic [7:0] STATUS = 8'h11;
  localparam logic [7:0] COMMITTED_VIEWPORT_MIN_L = 8'h20;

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

  if (OUT_QUEUE_DEPTH > 0) begin : g_depth
    tsu #(.OUT_QUEUE_DEPTH(OUT_QUEUE_DEPTH)) dut (.*);
  end else begin : g_default
    tsu dut (.*);
  end

  // Clocks: 1 GHz core, 200 MHz ring, phases apart
  initial begin
    clk = 1'b0;
    #(0.5);
    forever #(0.5) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(1.2);
    forever #(2.5) ring_clk = ~ring_clk;
  end

  // Edge counts, 0 for the first rising edge
  int core_edge = -1;
  int ring_edge = -1;

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
  end

  int errors = 0;
  int unknown_samples = 0;
  bit prim_ready_seen = 1'b0;
  bit vtx_ready_seen = 1'b0;
  bit finished = 1'b0;

  function automatic void complain(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("xcheck: %0t ps: %s", $time, message);
    end
  endfunction

  // Each reset is first seen low on edge 0 of its clock and first seen high on
  // edge RESET_CYCLES. Ready outputs are 0 from edge 2, the logic behind them is
  // in reset on edges 3 to RESET_CYCLES + 2, and every output is sampled on the
  // falling edge after the rising edge that registered it.
  localparam int CORE_RELEASE = CORE_RESET_CYCLES;
  localparam int RING_RELEASE = RING_RESET_CYCLES;

  always @(negedge clk) begin
    if (core_edge >= 2 && !finished) begin
      if ($isunknown({vtx_ready, prim_ready})) begin
        unknown_samples++;
        complain($sformatf("core edge %0d: vtx_ready %b prim_ready %b", core_edge, vtx_ready, prim_ready));
      end
      if (core_edge <= CORE_RELEASE + 1 && (vtx_ready !== 1'b0 || prim_ready !== 1'b0)) begin
        complain($sformatf("core edge %0d: a ready output is not 0 in reset (vtx_ready %b prim_ready %b)",
                           core_edge, vtx_ready, prim_ready));
      end
      vtx_ready_seen |= (vtx_ready === 1'b1);
      prim_ready_seen |= (prim_ready === 1'b1);
    end
    if (core_edge >= 3 && !finished) begin
      if ($isunknown(rast_valid)) begin
        unknown_samples++;
        complain($sformatf("core edge %0d: rast_valid %b", core_edge, rast_valid));
      end
      if (core_edge <= CORE_RELEASE + 2 && rast_valid !== 1'b0) begin
        complain($sformatf("core edge %0d: rast_valid %b in reset", core_edge, rast_valid));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edge >= 2 && !finished) begin
      if ($isunknown({ring_out_valid, ring_out_write, ring_out_ack, ring_out_node, ring_out_addr, ring_out_data})) begin
        unknown_samples++;
        complain($sformatf("ring edge %0d: ring_out valid %b write %b ack %b node %h addr %h data %h", ring_edge,
                           ring_out_valid, ring_out_write, ring_out_ack, ring_out_node, ring_out_addr, ring_out_data));
      end
    end
    if (ring_edge >= 3 && ring_edge <= RING_RELEASE + 2 && !finished) begin
      if ({ring_out_valid, ring_out_write, ring_out_ack, ring_out_node, ring_out_addr, ring_out_data} !== '0) begin
        complain($sformatf("ring edge %0d: ring_out is not 0 in reset", ring_edge));
      end
    end
  end

  // Ring access: one packet in, its copy out one ring cycle later
  task automatic ring_access(input bit write, input logic [5:0] node, input logic [7:0] addr,
                             input logic [31:0] data, output logic ack, output logic [31:0] result);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_node = node;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    if (ring_out_valid !== 1'b1 || ring_out_write !== write || ring_out_node !== node || ring_out_addr !== addr) begin
      complain($sformatf("packet to node %0d addr %h came out as valid %b write %b node %0d addr %h",
                         node, addr, ring_out_valid, ring_out_write, ring_out_node, ring_out_addr));
    end
    ack = ring_out_ack;
    result = ring_out_data;
  endtask

  task automatic wait_not_busy(input bit want_done);
    logic ack;
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      ring_access(1'b0, NODE, STATUS, 32'h0, ack, status);
      if (status[0] === 1'b0 && (!want_done || status[1] === 1'b1)) begin
        return;
      end
    end
    complain($sformatf("STATUS still %h after %0d reads", status, POLL_LIMIT));
  endtask

  // Stimulus
  logic        ack;
  logic [31:0] result;
  int          release_edge;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    vtx_valid = 1'b0;
    vtx_slot = '0;
    vtx_data = '0;
    prim_valid = 1'b0;
    prim_data = '0;
    rast_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    ring_node_id = 6'(NODE);
    scan_en = 1'b0;
    scan_in = '0;

    // Releases land mid-cycle, well away from either clock's rising edge
    wait (core_edge == CORE_RESET_CYCLES - 1);
    @(negedge clk);
    rst_n = 1'b1;
    wait (ring_edge == RING_RESET_CYCLES - 1);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Reload after the core reset, then a write, a read, a commit and a passing packet.
    // The ring node serves again from the first edge after its reset ends, and
    // refuses writes until the reload is done, which prim_ready shows first.
    wait (ring_edge == RING_RELEASE + 2);
    for (int cycle = 0; cycle < RUN_CYCLES && prim_ready !== 1'b1; cycle++) begin
      @(negedge clk);
    end
    wait_not_busy(1'b0);
    ring_access(1'b1, NODE, VIEWPORT_MIN_L, 32'h0123_0456, ack, result);
    if (ack !== 1'b1 || result !== 32'h0123_0456) begin
      complain($sformatf("write: ack %b data %h", ack, result));
    end
    ring_access(1'b0, NODE, VIEWPORT_MIN_L, 32'h0, ack, result);
    if (ack !== 1'b1 || result !== 32'h0123_0456) begin
      complain($sformatf("read of VIEWPORT_MIN_L: ack %b data %h", ack, result));
    end
    ring_access(1'b1, NODE, COMMIT, 32'h1, ack, result);
    if (ack !== 1'b1) begin
      complain($sformatf("COMMIT write: ack %b", ack));
    end
    wait_not_busy(1'b1);
    ring_access(1'b0, NODE, COMMITTED_VIEWPORT_MIN_L, 32'h0, ack, result);
    if (ack !== 1'b1 || result !== 32'h0123_0456) begin
      complain($sformatf("read of the committed VIEWPORT_MIN_L: ack %b data %h", ack, result));
    end
    ring_access(1'b0, NODE ^ 6'h15, STATUS, 32'hCAFE_0001, ack, result);
    if (ack !== 1'b0 || result !== 32'hCAFE_0001) begin
      complain($sformatf("packet for another node: ack %b data %h", ack, result));
    end

    // Idle until the run is long enough
    release_edge = CORE_RESET_CYCLES;
    while (core_edge < release_edge + RUN_CYCLES) begin
      @(negedge clk);
    end
    finished = 1'b1;

    if (!vtx_ready_seen || !prim_ready_seen) begin
      complain($sformatf("ready outputs never 1 after reset (vtx_ready %b, prim_ready %b)",
                         vtx_ready_seen, prim_ready_seen));
    end
    $display("xcheck: %0d core edges and %0d ring edges after the resets, %0d unknown samples",
             core_edge - CORE_RESET_CYCLES, ring_edge - RING_RESET_CYCLES, unknown_samples);
    if (errors != 0) begin
      $error("xcheck: FAIL, %0d findings", errors);
    end else begin
      $display("xcheck: PASS, no control output unknown after reset");
    end
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "xcheck: FAIL, time-out");
  end

endmodule
