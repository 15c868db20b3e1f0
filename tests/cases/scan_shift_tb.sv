// Scan shift bench: random bits through every chain, checked for length and polarity at scan_out
`timescale 1ns/10ps

module scan_shift_tb;

  parameter integer CHAINS = 4;
  parameter integer CYCLES = 1280;

  reg               clk;
  reg               scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg  [CHAINS-1:0] sent [0:CYCLES-1];
  reg  [CHAINS-1:0] seen [0:CYCLES-1];

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 100 MHz
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Number of cycles after which a chain's output repeats its input, or -1
  function integer measured_length(input integer chain, input integer polarity);
    integer delay;
    integer cycle;
    integer good;
    begin
      measured_length = -1;
      for (delay = 1; delay < CYCLES - 64 && measured_length < 0; delay = delay + 1) begin
        good = 1;
        for (cycle = delay - 1; cycle < CYCLES && good; cycle = cycle + 1)
          if (seen[cycle][chain] !== (sent[cycle - delay + 1][chain] ^ polarity[0]))
            good = 0;
        if (good)
          measured_length = delay;
      end
    end
  endfunction

  integer file;
  integer chain;
  integer length;
  integer inverted;
  integer cycle;
  integer found;
  integer passed;
  integer failed;
  integer checked [0:CHAINS-1];
  integer expected_length [0:CHAINS-1];
  integer expected_inverted [0:CHAINS-1];
  reg [1023:0] expected_file;

  initial begin
    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      checked[chain] = 0;

    // Expected chains
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $display("no +expected file");
      $display("0 passed, 1 failed");
      $finish;
    end
    file = $fopen(expected_file, "r");
    while ($fscanf(file, "%d %d %d\n", chain, length, inverted) == 3) begin
      expected_length[chain] = length;
      expected_inverted[chain] = inverted;
      checked[chain] = 1;
    end
    $fclose(file);

    // Shift
    scan_en = 1'b1;
    scan_in = {CHAINS{1'b0}};
    @(negedge clk);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = $random;
      sent[cycle] = scan_in;
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
      @(negedge clk);
    end

    // Each chain against its expected length and polarity
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (checked[chain]) begin
        found = measured_length(chain, expected_inverted[chain]);
        if (found == expected_length[chain]) begin
          passed = passed + 1;
          if (expected_inverted[chain])
            $display("chain %0d: PASS, %0d flops, inverted", chain, found);
          else
            $display("chain %0d: PASS, %0d flops, not inverted", chain, found);
        end else begin
          failed = failed + 1;
          if (measured_length(chain, 1 - expected_inverted[chain]) > 0)
            $display("chain %0d: FAIL, polarity differs from the expected %0d", chain, expected_inverted[chain]);
          else
            $display("chain %0d: FAIL, expected %0d flops, measured %0d", chain, expected_length[chain], found);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
