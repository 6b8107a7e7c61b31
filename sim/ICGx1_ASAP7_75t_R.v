// Simulation model of the kit integrated clock gate (behavioural, not for synthesis)
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Blocking on purpose: with a nonblocking update one simulator kept the
  // enable of the previous low phase when the inputs changed on the falling edge.
  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
