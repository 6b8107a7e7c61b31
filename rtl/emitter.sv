// Output stage of the setup pipeline: view record queue, rasterizer register and freeze.
// Every edge with freeze_q low takes the record in the pipe's last register and drops
// it if culled (a view whose clipped box is empty is culled too). Other records are
// written at the queue tail and go straight on into the output register when the
// queue is empty, so the queue and the output register act as one FIFO of
// OUT_QUEUE_DEPTH + 1 records. The freeze holds the pipe while that FIFO could not
// take the record that still enters after the decision plus one more.
module emitter #(
  parameter int OUT_QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic         rec_culled,
  input  logic [383:0] rec_data,
  input  logic         rast_ready,
  output logic         rast_valid,
  output logic [383:0] rast_data,
  output logic         freeze_q,
  output logic         freeze_next
);

  localparam int INDEX_WIDTH = (OUT_QUEUE_DEPTH > 4) ? 3 : (OUT_QUEUE_DEPTH > 2) ? 2 : 1;
  localparam int COUNT_WIDTH = INDEX_WIDTH + 2;
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(OUT_QUEUE_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] DEPTH = COUNT_WIDTH'(OUT_QUEUE_DEPTH);

  logic [383:0]           entries [OUT_QUEUE_DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic                   write_wrap;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   read_wrap;

  logic                   push;
  logic                   queue_empty;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic [COUNT_WIDTH-1:0] held_count;
  logic                   output_clock;
  logic                   output_enable;
  logic                   output_load;

  // Record taken from the pipe
  assign push = rec_valid & ~rec_culled & ~freeze_q;

  // Occupancy
  assign queue_empty = (write_index == read_index) & (write_wrap == read_wrap);
  assign queue_count = (write_wrap == read_wrap)
                     ? COUNT_WIDTH'(write_index) - COUNT_WIDTH'(read_index)
                     : DEPTH + COUNT_WIDTH'(write_index) - COUNT_WIDTH'(read_index);
  assign held_count = queue_count + COUNT_WIDTH'(rast_valid);

  // Freeze decision
  // A pop is never counted here, to keep rast_ready off this path. The push of the
  // coming edge is certain once freeze_q is low, and the edge after it can push one
  // more record unless this decision freezes. Both must fit in the queue and the
  // output register, so we freeze when held_count + push > OUT_QUEUE_DEPTH.
  assign freeze_next = ~rst & (held_count + COUNT_WIDTH'(push) > DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_q <= 1'b0;
    end else begin
      freeze_q <= freeze_next;
    end
  end

  // Queue write side
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      write_wrap <= 1'b0;
    end else if (push) begin
      if (write_index == LAST_INDEX) begin
        write_index <= '0;
        write_wrap <= ~write_wrap;
      end else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < OUT_QUEUE_DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic [383:0] record;

    clock_gate entry_gate (
      .clk     (clk),
      .en      (push & (write_index == INDEX_WIDTH'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      record <= rec_data;
    end

    assign entries[entry] = record;
  end

  // Output register and read side
  // rast_ready only reaches the enables of these clock gates. The register is
  // split over one gate for the read side and one for each group of data bits,
  // so that each gate sits beside its flops along the east edge and the clock
  // insertion under it stays short at both ends of the rasterizer link.
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 384 / GROUPS;

  logic [383:0] output_next;

  assign output_enable = rast_ready | ~rast_valid | rst;
  assign output_load = ~queue_empty | push;
  assign output_next = queue_empty ? rec_data : entries[read_index];

  clock_gate output_gate (
    .clk     (clk),
    .en      (output_enable),
    .test_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (rst) begin
      rast_valid <= 1'b0;
      read_index <= '0;
      read_wrap <= 1'b0;
    end else begin
      rast_valid <= output_load;
      if (output_load) begin
        if (read_index == LAST_INDEX) begin
          read_index <= '0;
          read_wrap <= ~read_wrap;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_output
    logic                  group_clock;
    logic [GROUP_BITS-1:0] data;

    clock_gate data_gate (
      .clk     (clk),
      .en      (output_enable),
      .test_en (scan_en),
      .gclk    (group_clock)
    );

    always_ff @(posedge group_clock) begin
      data <= output_next[group * GROUP_BITS +: GROUP_BITS];
    end

    assign rast_data[group * GROUP_BITS +: GROUP_BITS] = data;
  end

endmodule
