// Simulation model of the fakeram7_64x256 macro
module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:63];

  // A write returns the old word, and an idle cycle leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
