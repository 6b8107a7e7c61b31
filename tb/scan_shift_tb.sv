// Scan shift of the layout netlist: a random pattern through all nine chains at once
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_BITS = 4096;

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

  // Chain table from the trace
  int lengths [CHAINS];
  bit inverting [CHAINS];
  int pattern_bits;
  int seed = 1;

  bit pattern [CHAINS][MAX_BITS];
  int edges [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  bit done [CHAINS];

  // Shift clocks: 100 MHz core and an unrelated ring clock
  real clk_half_ns = 5.0;
  real ring_half_ns = 7.3;

  initial begin
    clk = 1'b0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(1.9);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  // Functional inputs stay idle; only scan_in moves
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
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
    ring_node_id = 6'd1;
    scan_en = 1'b1;
    scan_in = '0;
  end

  // Pattern and table
  initial begin
    int longest;
    int length;
    int invert;
    string entry;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%s", chain), entry)
          || $sscanf(entry, "%d,%d", length, invert) != 2) begin
        $fatal(1, "scan_shift: FAIL, no +chain%0d=LENGTH,INVERTING plusarg", chain);
      end
      if (length < 1) begin
        $fatal(1, "scan_shift: FAIL, chain %0d has length %0d", chain, length);
      end
      lengths[chain] = length;
      inverting[chain] = (invert != 0);
      if (length > longest) begin
        longest = length;
      end
    end
    pattern_bits = longest + EXTRA_BITS;
    if (pattern_bits > MAX_BITS) begin
      $fatal(1, "scan_shift: FAIL, %0d pattern bits exceed the bench's %0d", pattern_bits, MAX_BITS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(0, 1);
      end
      first_bad[chain] = -1;
    end
    $display("scan_shift: %0d bits into each chain, seed %0d", pattern_bits, seed);
  end

  // Pattern bit e enters before rising edge e of the chain's clock. The flop
  // at the end of a chain of n holds it from edge e+n-1, so on the falling
  // edge after rising edge e, scan_out shows bit e-n+1.
  task automatic shift_step(int chain);
    int e;
    int index;
    logic expected;
    e = edges[chain];
    index = e - lengths[chain] + 1;
    if (index >= 0 && index < pattern_bits) begin
      expected = pattern[chain][index] ^ inverting[chain];
      compared[chain]++;
      if ($isunknown(scan_out[chain])) begin
        unknowns[chain]++;
      end
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (first_bad[chain] < 0) begin
          first_bad[chain] = index;
          $display("scan_shift: chain %0d, bit %0d: scan_out %b, expected %b", chain, index, scan_out[chain], expected);
        end
      end
    end
    if (index >= pattern_bits - 1) begin
      done[chain] = 1'b1;
    end
    edges[chain] = e + 1;
    if (e + 1 < pattern_bits) begin
      scan_in[chain] = pattern[chain][e + 1];
    end else begin
      scan_in[chain] = 1'b0;
    end
  endtask

  bit started = 1'b0;

  // First bit in before the first rising edges
  initial begin
    #(0.5);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    started = 1'b1;
  end

  always @(negedge clk) begin
    if (started) begin
      for (int chain = 0; chain < CHAINS - 1; chain++) begin
        shift_step(chain);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (started) begin
      shift_step(CHAINS - 1);
    end
  end

  // Verdict
  initial begin
    bit all_done;
    int failed;
    all_done = 1'b0;
    while (!all_done) begin
      @(negedge clk);
      all_done = started;
      for (int chain = 0; chain < CHAINS; chain++) begin
        all_done &= done[chain];
      end
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown",
               chain, lengths[chain], inverting[chain] ? "inverting" : "non-inverting",
               compared[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_BITS + 1) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains do not shift", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS, all %0d chains shift %0d bits", CHAINS, pattern_bits);
    end
    $finish;
  end

  // Guard against a stopped clock
  initial begin
    #(1ms);
    $fatal(1, "scan_shift: FAIL, time-out");
  end

endmodule
