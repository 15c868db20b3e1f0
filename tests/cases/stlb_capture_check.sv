`timescale 1ps / 1ps
// Read data and error held still ahead of the APB side's capture edge
module stlb_capture_check (
  input logic        apb_clk,
  input logic        capture,
  input logic [31:0] csr_rdata,
  input logic        csr_error
);

  localparam realtime CORE_PERIOD = 1111;

  realtime changed_at;
  int captures;
  int violations;

  initial begin
    changed_at = 0.0;
    captures = 0;
    violations = 0;
  end

  // A plain always @(...) here was never woken in Verilator, so the change is awaited in a loop
  initial forever begin
    @(csr_rdata or csr_error);
    changed_at = $realtime;
  end

  // The capture paths are timed to one core_clk period with no hold check, so
  // a change closer to the edge than that has no defined result in silicon
  always @(posedge apb_clk) begin
    if (capture === 1'b1) begin
      captures++;
      if ($realtime - changed_at < CORE_PERIOD) begin
        violations++;
        $display("FAIL at %0t ps: csr_rdata or csr_error changed %0t ps before the capture edge",
                 $realtime, $realtime - changed_at);
      end
    end
  end

endmodule
