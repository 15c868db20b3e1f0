// Four-state reset check: no control output unknown once both resets have acted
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
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
