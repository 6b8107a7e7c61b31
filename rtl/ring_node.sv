// Register ring node with the shadow and committed configuration sets.
// Every packet is registered and forwarded one ring cycle later, and a packet addressed
// to this node is served on the way through. A COMMIT write copies the shadow set into
// the committed set and runs a four-phase handshake, during which the core copies the
// committed set. A reload request from the core runs the same handshake unchanged.
module ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_rst_next,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [5:0]   ring_in_node,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  input  logic [5:0]   ring_node_id,

  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [5:0]   ring_out_node,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         cfg_ack,
  input  logic         reload_req,
  output logic [196:0] committed,
  output logic         cfg_req
);

  localparam logic [7:0] CONTROL_ADDR = 8'h08;
  localparam logic [7:0] COMMIT_ADDR = 8'h10;
  localparam logic [7:0] STATUS_ADDR = 8'h11;
  localparam logic [3:0] COMMITTED_PAGE = 4'h2;

  localparam logic [23:0] MIN_DEFAULT = 24'h800_800;
  localparam logic [23:0] MAX_DEFAULT = 24'h7FF_7FF;
  localparam logic [4:0] CONTROL_DEFAULT = 5'h10;
  localparam logic [196:0] SET_DEFAULT = {CONTROL_DEFAULT,
                                          MAX_DEFAULT, MIN_DEFAULT, MAX_DEFAULT, MIN_DEFAULT,
                                          MAX_DEFAULT, MIN_DEFAULT, MAX_DEFAULT, MIN_DEFAULT};

  logic         ack_seen;
  logic         reload_seen;

  logic [196:0] shadow;
  logic         busy;
  logic         released;
  logic         is_commit;
  logic         commit_done;
  logic [15:0]  refused_count;
  logic         clear_delay;
  logic         clear;

  logic         served;
  logic         served_write;
  logic         shadow_addr;
  logic         refuse;
  logic         start_commit;
  logic         start_reload;
  logic [31:0]  read_data;

  // Crossings from the core
  sync_2ff ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (ack_seen)
  );

  sync_2ff reload_sync (
    .clk (ring_clk),
    .d   (reload_req),
    .q   (reload_seen)
  );

  // Packet decode
  assign served = ring_in_valid & (ring_in_node == ring_node_id) & ~ring_rst;
  assign served_write = served & ring_in_write;
  assign shadow_addr = (ring_in_addr[7:4] == 4'h0) & (ring_in_addr[3:0] <= CONTROL_ADDR[3:0]);
  assign refuse = served_write & busy & (shadow_addr | (ring_in_addr == COMMIT_ADDR));
  assign start_commit = served_write & ~busy & (ring_in_addr == COMMIT_ADDR);
  assign start_reload = reload_seen & ~busy & ~start_commit;

  // Set clear
  // The sets clear two ring cycles after the request has dropped, so that a core copy
  // already under way still reads a stable committed set. The clear stops as soon as
  // the reset ends, so an access in the first cycle after it is served normally.
  always_ff @(posedge ring_clk) begin
    clear_delay <= ring_rst;
  end

  assign clear = ring_rst & clear_delay;

  // Shadow set
  for (genvar index = 0; index < 9; index++) begin : g_shadow
    localparam int WIDTH = (index == 8) ? 5 : 24;
    localparam int LOW = 24 * index;

    logic             write_enable;
    logic             shadow_clock;
    logic [WIDTH-1:0] write_value;
    logic [WIDTH-1:0] value;

    assign write_enable = served_write & ~busy & (ring_in_addr == 8'(index));

    if (index == 8) begin : g_control
      assign write_value = ring_in_data[4:0];
    end else begin : g_rect
      assign write_value = {ring_in_data[27:16], ring_in_data[11:0]};
    end

    clock_gate shadow_gate (
      .clk     (ring_clk),
      .en      (write_enable | clear),
      .test_en (scan_en),
      .gclk    (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      if (clear) begin
        value <= SET_DEFAULT[LOW +: WIDTH];
      end else begin
        value <= write_value;
      end
    end

    assign shadow[LOW +: WIDTH] = value;
  end

  // Committed set
  logic committed_clock;

  clock_gate committed_gate (
    .clk     (ring_clk),
    .en      (start_commit | clear),
    .test_en (scan_en),
    .gclk    (committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    if (clear) begin
      committed <= SET_DEFAULT;
    end else begin
      committed <= shadow;
    end
  end

  // Handshake
  // A request is raised only once the acknowledge of any earlier one is seen low,
  // and busy clears only after the acknowledge has fallen again.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy <= 1'b0;
      released <= 1'b0;
      is_commit <= 1'b0;
      commit_done <= 1'b0;
    end else if (start_commit | start_reload) begin
      busy <= 1'b1;
      released <= 1'b0;
      is_commit <= start_commit;
      if (start_commit) begin
        commit_done <= 1'b0;
      end
    end else if (released & ~ack_seen) begin
      busy <= 1'b0;
      released <= 1'b0;
      if (is_commit) begin
        commit_done <= 1'b1;
      end
    end else if (cfg_req & ack_seen) begin
      released <= 1'b1;
    end
  end

  // The request drops on the edge where the ring reset starts.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_next | ring_rst) begin
      cfg_req <= 1'b0;
    end else if (cfg_req & ack_seen) begin
      cfg_req <= 1'b0;
    end else if (busy & ~released & ~ack_seen) begin
      cfg_req <= 1'b1;
    end
  end

  // Refused writes
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      refused_count <= '0;
    end else if (refuse & (refused_count != 16'hFFFF)) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // Read data
  always_comb begin
    read_data = '0;
    if (ring_in_addr[7:4] == 4'h0 && ring_in_addr[3:0] < CONTROL_ADDR[3:0]) begin
      read_data[11:0] = shadow[24 * ring_in_addr[2:0] +: 12];
      read_data[27:16] = shadow[24 * ring_in_addr[2:0] + 12 +: 12];
    end else if (ring_in_addr == CONTROL_ADDR) begin
      read_data[4:0] = shadow[196:192];
    end else if (ring_in_addr[7:4] == COMMITTED_PAGE && ring_in_addr[3:0] < CONTROL_ADDR[3:0]) begin
      read_data[11:0] = committed[24 * ring_in_addr[2:0] +: 12];
      read_data[27:16] = committed[24 * ring_in_addr[2:0] + 12 +: 12];
    end else if (ring_in_addr == {COMMITTED_PAGE, CONTROL_ADDR[3:0]}) begin
      read_data[4:0] = committed[196:192];
    end else if (ring_in_addr == STATUS_ADDR) begin
      read_data[0] = busy;
      read_data[1] = commit_done;
      read_data[31:16] = refused_count;
    end
  end

  // Forwarding register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
      ring_out_node <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_ack <= (served & ~refuse) | ring_in_ack;
      ring_out_node <= ring_in_node;
      ring_out_addr <= ring_in_addr;
      if (served & ~ring_in_write) begin
        ring_out_data <= read_data;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
