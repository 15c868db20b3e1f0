// Clock gate wrapper around the ASAP7 ICG cell
module stlb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,
  output logic gclk
);

  logic gate_enable;

  // The gate is held open in reset so that gated flops see their synchronous reset
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
