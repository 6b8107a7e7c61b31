// Simulation model of the fakeregfile_128x64 two-port SRAM macro
`timescale 1ns/1ps
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Last read and write, so that either port can spot the other on its edge.
  // The times are kept as real time to the picosecond. In whole nanoseconds two
  // edges of the 0.8 ns clock can fall in one unit and pass for the same edge.
  reg        read_seen;
  realtime   read_time;
  reg [6:0]  read_addr;
  reg        write_seen;
  realtime   write_time;
  reg [6:0]  write_addr;

  initial begin
    read_seen = 1'b0;
    write_seen = 1'b0;
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_seen = 1'b1;
      read_time = $realtime;
      read_addr = raddr_in;
      if (write_seen && write_time == $realtime && write_addr == raddr_in) begin
        rdata_out <= {64{1'bx}};
        $error("same-address read and write: fakeregfile_128x64 %m address %0d at %0t", raddr_in, $time);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      write_seen = 1'b1;
      write_time = $realtime;
      write_addr = waddr_in;
      memory[waddr_in] = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_seen && read_time == $realtime && read_addr == waddr_in) begin
        rdata_out <= {64{1'bx}};
        $error("same-address read and write: fakeregfile_128x64 %m address %0d at %0t", waddr_in, $time);
      end
    end
  end

endmodule
