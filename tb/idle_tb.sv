// Idle window of the layout netlist: both clocks running, resets released, reload done, no traffic
`timescale 1ns/1ps

module idle_tb;

  localparam int NODE = 6'd40;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam logic [7:0] STATUS = 8'h11;

  // The window opens at a fixed 400 ns because the activity dump is told its
  // start before the run. The reload is over near 110 ns (80-cycle hold-off and
  // the handshake), and the bench fails unless busy cleared 100 ns before it.
  // The run ends with the window.
  int window_start_ps = 400_000;
  int window_cycles = 4000;
  int ready_margin_ns = 100;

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

  tsu dut (.*);

  // Clocks: 0.8 ns core, 5.0 ns ring, phases apart
  initial begin
    clk = 1'b0;
    forever #0.4 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // Idle inputs
  initial begin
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
    ring_node_id = NODE;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Resets, each for its minimum length, released on a falling edge
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Reload: prim_ready rises once the core holds the defaults
  realtime ready_at = -1.0;
  initial begin
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    @(negedge clk);
    while (prim_ready !== 1'b1) begin
      @(negedge clk);
      if ($realtime * 1000.0 > window_start_ps) begin
        $fatal(1, "idle: FAIL, prim_ready still %b at %0.1f ns, the reload is not done before the window", prim_ready,
               $realtime);
      end
    end
    ready_at = $realtime;
    $display("idle: prim_ready 1 from %0.1f ns", ready_at);
  end

  // STATUS reads before the window until busy is clear, so the handshake is over in the ring domain too
  realtime idle_at = -1.0;
  task automatic read_status(output logic [31:0] status);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_node = NODE;
    ring_in_addr = STATUS;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    repeat (3) begin
      if (ring_out_valid === 1'b1) break;
      @(negedge ring_clk);
    end
    if (ring_out_valid !== 1'b1 || ring_out_ack !== 1'b1 || ring_out_addr !== STATUS) begin
      $fatal(1, "idle: FAIL, the STATUS read came back as valid %b, ack %b, addr %h", ring_out_valid, ring_out_ack,
             ring_out_addr);
    end
    status = ring_out_data;
  endtask

  initial begin
    logic [31:0] status;
    wait (ready_at >= 0.0);
    for (int attempt = 0; attempt < 20 && idle_at < 0.0; attempt++) begin
      read_status(status);
      $display("idle: STATUS %h at %0.1f ns", status, $realtime);
      if ($isunknown(status)) begin
        $fatal(1, "idle: FAIL, STATUS %h is unknown", status);
      end
      if (status[0] == 1'b0) begin
        idle_at = $realtime;
      end
    end
    if (idle_at < 0.0) begin
      $fatal(1, "idle: FAIL, busy did not clear after 20 STATUS reads");
    end
  end

  // Window
  int edges = 0;
  int unknown_edges = 0;
  int rast_valid_edges = 0;
  int not_ready_edges = 0;
  bit in_window = 1'b0;

  initial begin
    void'($value$plusargs("window_start_ps=%d", window_start_ps));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    #(window_start_ps * 1ps);
    if (ready_at < 0.0 || idle_at < 0.0 || ($realtime - idle_at) < ready_margin_ns) begin
      $fatal(1, "idle: FAIL, the window opens at %0.1f ns, prim_ready rose at %0.1f ns and busy cleared at %0.1f ns",
             $realtime, ready_at, idle_at);
    end
    in_window = 1'b1;
    $display("idle: window from %0.1f ns, %0d clk cycles", $realtime, window_cycles);
    #(window_cycles * 0.8);
    in_window = 1'b0;
    $display("idle: window ends at %0.1f ns, %0d clk edges checked", $realtime, edges);
    $display("idle: %0d edges with an unknown output, %0d with rast_valid 1, %0d with a ready output 0",
             unknown_edges, rast_valid_edges, not_ready_edges);
    if (edges < window_cycles - 1 || unknown_edges != 0 || rast_valid_edges != 0 || not_ready_edges != 0) begin
      $error("idle: FAIL, the block was not idle in the window");
    end else begin
      $display("idle: PASS, %0d idle clk cycles from %0d ps", window_cycles, window_start_ps);
    end
    $finish;
  end

  always @(negedge clk) begin
    if (in_window) begin
      edges++;
      if ($isunknown({vtx_ready, prim_ready, rast_valid, rast_data, ring_out_valid, ring_out_write, ring_out_ack,
                      ring_out_node, ring_out_addr, ring_out_data, scan_out})) begin
        if (unknown_edges == 0) begin
          $display("idle: unknown output at %0.1f ns: rast_data %0s, scan_out %b, ring_out_data %h", $realtime,
                   $isunknown(rast_data) ? "x" : "known", scan_out, ring_out_data);
        end
        unknown_edges++;
      end
      if (rast_valid !== 1'b0) begin
        rast_valid_edges++;
      end
      if (vtx_ready !== 1'b1 || prim_ready !== 1'b1) begin
        not_ready_edges++;
      end
    end
  end

  // Guard against a stopped clock
  initial begin
    #1;
    #(window_start_ps * 1ps + window_cycles * 1ns + 1us);
    $fatal(1, "idle: FAIL, time-out");
  end

endmodule
