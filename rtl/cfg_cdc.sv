// Configuration crossing: copies the committed set into the active set on one clk edge.
// A request from the ring node, or the reload after a core reset, first closes the
// primitive admission. Once the pipeline has drained, the committed set, which the ring
// node holds still while its request is high, is copied on one edge and acknowledged.
module cfg_cdc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [196:0] committed,
  input  logic         cfg_req,
  input  logic         drained,
  output logic [196:0] cfg,
  output logic         cfg_ack,
  output logic         reload_req,
  output logic         admit_next
);

  localparam logic [23:0] MIN_DEFAULT = 24'h800_800;
  localparam logic [23:0] MAX_DEFAULT = 24'h7FF_7FF;
  localparam logic [4:0] CONTROL_DEFAULT = 5'h10;
  localparam logic [196:0] SET_DEFAULT = {CONTROL_DEFAULT,
                                          MAX_DEFAULT, MIN_DEFAULT, MAX_DEFAULT, MIN_DEFAULT,
                                          MAX_DEFAULT, MIN_DEFAULT, MAX_DEFAULT, MIN_DEFAULT};

  // Reload hold-off
  // After a core reset no copy is made for 80 cycles (64 ns at 0.8 ns). A ring reset
  // takes at most four ring cycles (20 ns) plus three core cycles of the request
  // synchronizer (2.4 ns) to drop the request at the core, so a ring reset that overlaps
  // a core reset, or starts up to 40 ns after it ends, cancels the request by 62.4 ns,
  // before the copy, and the defaults are reloaded. The count is a time: it must be
  // derived again for any other core period.
  localparam logic [6:0] HOLD_CYCLES = 7'd80;

  logic [6:0] hold_count;
  logic request_seen;
  logic pending;
  logic admit;
  logic copy;
  logic cfg_clock;

  sync_2ff request_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (request_seen)
  );

  // Copy condition
  // admit low now means prim_ready is low too, so no primitive is taken on the copy edge.
  assign pending = request_seen & ~cfg_ack;
  assign copy = pending & drained & ~admit & (hold_count == '0);
  assign admit_next = ~rst & ~reload_req & ~pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      admit <= 1'b0;
      cfg_ack <= 1'b0;
      reload_req <= 1'b1;
    end else begin
      admit <= admit_next;
      if (copy) begin
        cfg_ack <= 1'b1;
        reload_req <= 1'b0;
      end else if (~request_seen) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Active set
  // The committed set is sampled only while the synchronized request is high, when
  // the ring node does not change it, so this is a qualified crossing.
  clock_gate cfg_gate (
    .clk     (clk),
    .en      (copy | rst),
    .test_en (scan_en),
    .gclk    (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    if (rst) begin
      cfg <= SET_DEFAULT;
    end else begin
      cfg <= committed;
    end
  end

endmodule
