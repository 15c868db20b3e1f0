// Simulation model of the ASAP7 integrated clock gate ICGx1_ASAP7_75t_R
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  logic enable_latch;

  // Latch open while the clock is low
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
