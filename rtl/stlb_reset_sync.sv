// Reset synchronizer, asserted asynchronously and released on the clock
module stlb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic reset_n;
  logic first_stage;
  logic second_stage;

  // Test mode keeps the domain out of reset, so the pin is masked ahead of the flops
  assign reset_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Shifted scan data must not reach the reset nets
  assign rst_out_n = second_stage | scan_mode;

endmodule
