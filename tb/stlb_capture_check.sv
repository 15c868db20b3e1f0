`timescale 1ns/1ps
// Read data and error held still ahead of the APB side's capture edge
module stlb_capture_check (
  input logic        apb_clk,
  input logic        capture,
  input logic [31:0] csr_rdata,
  input logic        csr_error
);

  real period_ns;
  realtime changed_at;
  int captures;
  int violations;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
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
      if ($realtime - changed_at < period_ns) begin
        violations++;
        $display("BENCH FAIL: csr_rdata or csr_error changed %0.3f ns before the APB side captured them (%0t)",
                 $realtime - changed_at, $realtime);
        $error("holding register not stable at capture");
      end
    end
  end

endmodule
