// Testbench of the APB slave and the control and status registers
`timescale 1ps / 1ps

module apb_csr_tb;

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_CLEAR   = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_LOOKUPS = 12'h010;
  localparam logic [11:0] ADDR_MISSES  = 12'h01C;
  localparam int          COUNTERS     = 9;
  localparam int          TIMEOUT      = 200;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;
  int   apb_phase_ps;

  always begin
    #556 core_clk = 1'b1;
    #555 core_clk = 1'b0;
  end

  initial begin
    if (!$value$plusargs("apb_phase=%d", apb_phase_ps))
      apb_phase_ps = 3700;
    #(apb_phase_ps);
    forever #5000 apb_clk = ~apb_clk;
  end

  // APB master
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Crossing
  logic        csr_req;
  logic [11:0] csr_addr;
  logic        csr_write;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_error;

  // Core side
  logic        core_rst_sync_n;
  logic        core_rst_q_n;
  logic        apb_rst_sync_n;
  logic        ctrl_enable;
  logic        ctrl_parity;
  logic        status_inv_busy;
  logic [7:0]  events;
  logic [2:0]  event_parity;

  // Reset distribution as in the top
  stlb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  always_ff @(posedge core_clk)
    core_rst_q_n <= core_rst_sync_n;

  stlb_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (apb_rst_sync_n)
  );

  stlb_apb_slave u_apb (
    .apb_clk     (apb_clk),
    .rst_n       (apb_rst_sync_n),
    .core_rst_n  (core_rst_n),
    .scan_mode   (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .csr_req     (csr_req),
    .csr_addr    (csr_addr),
    .csr_write   (csr_write),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .csr_error   (csr_error)
  );

  stlb_csr u_csr (
    .core_clk        (core_clk),
    .rst_n           (core_rst_q_n),
    .csr_req         (csr_req),
    .csr_addr        (csr_addr),
    .csr_write       (csr_write),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error),
    .ctrl_enable     (ctrl_enable),
    .ctrl_parity     (ctrl_parity),
    .status_inv_busy (status_inv_busy),
    .event_lookup    (events[0]),
    .event_hit_4k    (events[1]),
    .event_hit_2m    (events[2]),
    .event_miss      (events[3]),
    .event_merge     (events[4]),
    .event_replay    (events[5]),
    .event_walk      (events[6]),
    .event_dropped   (events[7]),
    .event_parity    (event_parity)
  );

  // Holding register stability at the slave's capture edge
  stlb_capture_check u_capture_check (
    .apb_clk   (apb_clk),
    .capture   (u_apb.state == u_apb.REQUEST && u_apb.ack_sync),
    .csr_rdata (csr_rdata),
    .csr_error (csr_error)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // Unknown values on the handshake outputs once the APB reset has been released
  bit x_watch = 1'b0;
  int x_seen  = 0;

  always @(posedge apb_clk) begin
    if (x_watch && ($isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      x_seen++;
    end
  end

  // No transfer is accepted while the APB domain is in reset
  int ready_in_reset = 0;

  always @(posedge apb_clk) begin
    if (x_watch && !apb_rst_n && apb_pready !== 1'b0) begin
      ready_in_reset++;
    end
  end

  // Events and their expected counts
  bit            burst = 1'b0;
  logic [31:0]   expected [COUNTERS];
  logic [31:0]   random_bits;

  always @(posedge core_clk) begin
    #100;
    if (burst) begin
      random_bits  = $urandom;
      events       = random_bits[7:0];
      event_parity = 3'(random_bits[10:8] % 5);
      for (int i = 0; i < 8; i++) begin
        expected[i] = expected[i] + 32'(events[i]);
      end
      expected[8] = expected[8] + 32'(event_parity);
    end else begin
      events       = '0;
      event_parity = '0;
    end
  end

  task automatic clear_expected();
    for (int i = 0; i < COUNTERS; i++) begin
      expected[i] = '0;
    end
  endtask

  task automatic run_burst(input int cycles);
    @(posedge core_clk);
    burst = 1'b1;
    repeat (cycles) @(posedge core_clk);
    burst = 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  // One APB transfer; the master gives it up when its own reset is asserted
  logic [31:0] read_data;
  logic        error;
  logic        completed;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    completed = 1'b0;
    error     = 1'b0;
    read_data = 'x;
    @(posedge apb_clk);
    #100;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #100;
    apb_penable = 1'b1;
    waits       = 0;
    while (!completed && waits < TIMEOUT) begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        read_data = apb_prdata;
        error     = apb_pslverr;
      end else begin
        waits++;
      end
    end
    #100;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    apb_access(1'b1, address, data);
    check(completed, $sformatf("write 0x%03h completes", address));
    check(error === expect_error, $sformatf("write 0x%03h pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    apb_access(1'b0, address, '0);
    check(completed, $sformatf("read 0x%03h completes", address));
    check(error === expect_error, $sformatf("read 0x%03h pslverr %b, expected %b", address, error, expect_error));
    check(read_data === value, $sformatf("read 0x%03h gives 0x%08h, expected 0x%08h", address, read_data, value));
  endtask

  task automatic check_counters(input string when);
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(ADDR_LOOKUPS + 12'(4 * i), expected[i], 1'b0);
    end
    $display("counters %s: LOOKUPS %0d PARITY %0d", when, expected[0], expected[8]);
  endtask

  // Core reset while a request is crossing
  bit   ack_served;
  bit   ack_seen;
  logic ack_error;
  logic seen_error;

  always @(posedge csr_ack) begin
    #1;
    ack_error = csr_error;
    if (csr_error === 1'b0) begin
      ack_served = 1'b1;
    end
  end

  // The slave completes on the acknowledge at this edge, with the error loaded with it
  always @(posedge apb_clk) begin
    if (csr_req === 1'b1 && u_apb.ack_sync === 1'b1) begin
      ack_seen   = 1'b1;
      seen_error = ack_error;
    end
  end

  task automatic core_reset_in_transfer(input int delay_ps, input int length_ps, inout int errors_seen);
    ack_served = 1'b0;
    ack_seen   = 1'b0;
    fork
      apb_access(1'b1, ADDR_CTRL, 32'h0);
      begin
        @(posedge csr_req);
        #(delay_ps);
        core_rst_n = 1'b0;
        #(length_ps);
        core_rst_n = 1'b1;
      end
    join
    check(completed, $sformatf("write across core reset (delay %0d ps, length %0d ps) completes", delay_ps, length_ps));
    check(error === 1'b1 || ack_served, $sformatf("write across core reset (delay %0d ps) without pslverr was served", delay_ps));
    if (ack_seen) begin
      check(error === seen_error, $sformatf("write across core reset (delay %0d ps) ends as its acknowledge", delay_ps));
    end
    if (error === 1'b1) begin
      errors_seen++;
    end
    repeat (4) @(posedge apb_clk);
    apb_read(ADDR_CTRL, 32'h3, 1'b0);
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
  endtask

  // APB reset while a request is crossing
  task automatic apb_reset_in_transfer(input int delay_ps);
    fork
      apb_access(1'b1, ADDR_CTRL, 32'h2);
      begin
        @(posedge csr_req);
        #(delay_ps);
        apb_rst_n = 1'b0;
        repeat (3) @(posedge apb_clk);
        #2345;
        apb_rst_n = 1'b1;
      end
    join
    wait (apb_rst_n === 1'b1);

    // First cycle after release
    apb_access(1'b0, ADDR_CTRL, '0);
    check(completed, $sformatf("first read after APB reset (delay %0d ps) completes", delay_ps));
    check(error === 1'b0, "first read after APB reset has no pslverr");
    check(read_data === 32'h1 || read_data === 32'h2, $sformatf("first read after APB reset gives 0x%08h", read_data));
    apb_write(ADDR_CTRL, 32'h3, 1'b0);
    apb_read(ADDR_CTRL, 32'h3, 1'b0);
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
  endtask

  initial begin
    int errors_seen;

    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;
    status_inv_busy = 1'b0;
    core_rst_n      = 1'b0;
    apb_rst_n       = 1'b0;
    clear_expected();

    // Reset
    #63_210;
    core_rst_n = 1'b1;
    #17_777;
    apb_rst_n = 1'b1;
    x_watch   = 1'b1;
    repeat (3) @(posedge apb_clk);

    // Reset values
    apb_read(ADDR_CTRL, 32'h3, 1'b0);
    check(ctrl_enable === 1'b1 && ctrl_parity === 1'b1, "CTRL outputs at reset");
    apb_read(ADDR_STATUS, 32'h0, 1'b0);
    check_counters("after reset");

    // Control and status
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    apb_read(ADDR_CTRL, 32'h0, 1'b0);
    check(ctrl_enable === 1'b0 && ctrl_parity === 1'b0, "CTRL outputs after writing 0");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0);
    apb_read(ADDR_CTRL, 32'h2, 1'b0);
    check(ctrl_enable === 1'b0 && ctrl_parity === 1'b1, "CTRL outputs after writing 2");
    apb_write(ADDR_CTRL, 32'h3, 1'b0);
    status_inv_busy = 1'b1;
    apb_read(ADDR_STATUS, 32'h1, 1'b0);
    status_inv_busy = 1'b0;
    apb_read(ADDR_STATUS, 32'h0, 1'b0);
    apb_read(ADDR_CLEAR, 32'h0, 1'b0);

    // Counters
    run_burst(300);
    check_counters("after first burst");
    apb_write(ADDR_CLEAR, 32'hFFFF_FFFE, 1'b0);
    check_counters("after writing CLEAR bit 0 as 0");
    apb_write(ADDR_CLEAR, 32'h1, 1'b0);
    clear_expected();
    check_counters("after clear");
    run_burst(157);
    check_counters("after second burst");

    // Wrap
    @(negedge core_clk);
    u_csr.counter[3] = 32'hFFFF_FFFE;
    expected[3]      = 32'hFFFF_FFFE;
    run_burst(40);
    check(expected[3] < 32'd40, "MISSES expected to wrap");
    apb_read(ADDR_MISSES, expected[3], 1'b0);

    // Read-only and unmapped addresses
    apb_write(ADDR_LOOKUPS, 32'h0, 1'b0);
    apb_read(ADDR_LOOKUPS, expected[0], 1'b0);
    apb_read(12'h034, 32'h0, 1'b1);
    apb_read(12'h00C, 32'h0, 1'b1);
    apb_read(12'h001, 32'h0, 1'b1);
    apb_read(12'hFFC, 32'h0, 1'b1);
    apb_write(12'h100, 32'h0, 1'b1);
    apb_write(12'h002, 32'h0, 1'b1);
    apb_write(12'h005, 32'h1, 1'b1);
    apb_read(ADDR_CTRL, 32'h3, 1'b0);
    apb_read(ADDR_MISSES, expected[3], 1'b0);

    // Transfers during a core reset
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    #3_333;
    core_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    apb_write(ADDR_CTRL, 32'h0, 1'b1);
    apb_read(ADDR_STATUS, 32'h0, 1'b1);
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    clear_expected();
    apb_write(ADDR_CTRL, 32'h0, 1'b1);
    apb_read(ADDR_CTRL, 32'h3, 1'b0);
    check_counters("after core reset");

    // Transfer starting three cycles after the core reset
    @(negedge apb_clk);
    core_rst_n = 1'b0;
    #7_000;
    core_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    apb_write(ADDR_CTRL, 32'h2, 1'b0);
    apb_read(ADDR_CTRL, 32'h2, 1'b0);
    apb_write(ADDR_CTRL, 32'h1, 1'b0);

    // Core reset in the middle of a transfer
    errors_seen = 0;
    for (int step = 0; step < 48; step++) begin
      core_reset_in_transfer(step * 450, 5_600, errors_seen);
      core_reset_in_transfer(step * 450, 40_000, errors_seen);
    end
    $display("core reset in transfer: %0d of 96 completed with pslverr", errors_seen);
    check(errors_seen > 0 && errors_seen < 96, "core reset sweep reaches both outcomes");
    clear_expected();
    run_burst(64);
    check_counters("after core reset sweep");

    // APB reset in the middle of a transfer
    for (int step = 0; step < 24; step++) begin
      apb_reset_in_transfer(step * 1_000);
    end
    run_burst(64);
    check_counters("after APB reset sweep");

    check(u_capture_check.violations == 0,
          $sformatf("read data held for a core_clk period before capture (%0d of %0d captures not)",
                    u_capture_check.violations, u_capture_check.captures));
    check(x_seen == 0, $sformatf("apb_pready and apb_pslverr known after reset (%0d cycles unknown)", x_seen));
    check(ready_in_reset == 0, $sformatf("apb_pready low during APB reset (%0d cycles high)", ready_in_reset));
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
