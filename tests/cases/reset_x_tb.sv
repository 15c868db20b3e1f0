// Four-state reset check: no control output unknown once both resets have
// acted, and every register reads its reset value over APB. Flops start
// unknown here, so a register whose reset is lost reads unknown or feeds an
// unknown into a counter that the read then shows.
`timescale 1ns/1ps
module reset_x_tb;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;

  logic lkp_valid = 0;
  logic lkp_ready;
  logic [5:0] lkp_id = 0;
  logic [47:12] lkp_gva = 0;
  logic [15:0] lkp_vmid = 0;
  logic [11:0] lkp_pcid = 0;
  logic [1:0] lkp_acc = 0;

  logic rsp_valid;
  logic [5:0] rsp_id;
  logic rsp_hit;
  logic rsp_fault;
  logic [39:0] rsp_frame;
  logic [3:0] rsp_perm;
  logic rsp_size;

  logic walk_req_valid;
  logic walk_req_ready = 0;
  logic [5:0] walk_req_id;
  logic [47:12] walk_req_gva;
  logic [15:0] walk_req_vmid;
  logic [11:0] walk_req_pcid;
  logic [1:0] walk_req_acc;
  logic [2:0] walk_req_level;
  logic [39:0] walk_req_ptr;
  logic walk_req_ptr_host;
  logic walk_fill_valid = 0;
  logic walk_fill_ready;
  logic [5:0] walk_fill_id = 0;
  logic [2:0] walk_fill_kind = 0;
  logic [127:0] walk_fill_data = 0;

  logic inv_valid = 0;
  logic inv_ready;
  logic [1:0] inv_kind = 0;
  logic [15:0] inv_vmid = 0;
  logic [11:0] inv_pcid = 0;
  logic [51:12] inv_addr = 0;
  logic inv_done;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 0;
  logic scan_mode = 0;
  logic [19:0] scan_in = 0;
  logic [19:0] scan_out;

  stlb dut (.*);

  always #0.5555 core_clk = ~core_clk;
  always #5.003 apb_clk = ~apb_clk;

  integer passed = 0;
  integer failed = 0;

  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("unknown after reset: %s", name);
      failed = failed + 1;
    end else begin
      passed = passed + 1;
    end
  endtask

  // One APB read: setup phase, then the access phase until apb_pready, at
  // most 200 apb_clk cycles. The read data must be known and equal to the
  // reset value, and the transfer must end without apb_pslverr.
  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string name);
    integer waited;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = addr;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 200) begin
      @(posedge apb_clk);
      #0.1;
      waited = waited + 1;
    end
    if (apb_pready !== 1'b1) begin
      $display("no apb_pready in 200 cycles: read of %s", name);
      failed = failed + 1;
    end else if ($isunknown(apb_prdata) || apb_pslverr !== 1'b0) begin
      $display("read of %s after reset: data %h, pslverr %b", name, apb_prdata, apb_pslverr);
      failed = failed + 1;
    end else if (apb_prdata !== expected) begin
      $display("read of %s after reset: %h, reset value %h", name, apb_prdata, expected);
      failed = failed + 1;
    end else begin
      passed = passed + 1;
    end
    @(posedge apb_clk);
    #0.1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Resets held over several cycles of both clocks, then released
  initial begin
    #30;
    apb_rst_n = 1;
    #7.3;
    core_rst_n = 1;
    repeat (40) @(posedge core_clk);
    #0.1;
    expect_known("lkp_ready", lkp_ready);
    expect_known("rsp_valid", rsp_valid);
    expect_known("walk_req_valid", walk_req_valid);
    expect_known("walk_fill_ready", walk_fill_ready);
    expect_known("inv_ready", inv_ready);
    expect_known("inv_done", inv_done);
    repeat (3) @(posedge apb_clk);
    #0.1;
    expect_known("apb_pready", apb_pready);
    expect_known("apb_pslverr", apb_pslverr);
    // Every register of the map at its reset value (Interface of
    // Jekabpils-STLB, section Registers), with no traffic since the reset
    expect_register(12'h000, 32'h3, "CTRL");
    expect_register(12'h008, 32'h0, "STATUS");
    expect_register(12'h010, 32'h0, "LOOKUPS");
    expect_register(12'h014, 32'h0, "HITS_4K");
    expect_register(12'h018, 32'h0, "HITS_2M");
    expect_register(12'h01C, 32'h0, "MISSES");
    expect_register(12'h020, 32'h0, "MERGES");
    expect_register(12'h024, 32'h0, "REPLAYS");
    expect_register(12'h028, 32'h0, "WALKS");
    expect_register(12'h02C, 32'h0, "DROPPED");
    expect_register(12'h030, 32'h0, "PARITY");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
