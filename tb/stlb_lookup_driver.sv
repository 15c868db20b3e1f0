`timescale 1ns/1ps
// Lookup source: offers queued lookups under free IDs and holds each offer until taken
module stlb_lookup_driver
  import stlb_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input longint cycle,
  input logic lkp_ready,
  input logic rsp_valid,
  input logic [5:0] rsp_id,
  output logic lkp_valid,
  output logic [5:0] lkp_id,
  output logic [47:12] lkp_gva,
  output logic [15:0] lkp_vmid,
  output logic [11:0] lkp_pcid,
  output logic [1:0] lkp_acc
);

  lookup_t queue [$];
  bit busy [64];
  bit avoid [64];
  bit offering;
  int next_id;
  longint accepted;
  longint idle_cycles;
  longint last_accept;

  initial begin
    offering = 1'b0;
    next_id = 0;
    accepted = 0;
    idle_cycles = 0;
    last_accept = 0;
    for (int i = 0; i < 64; i++) begin
      busy[i] = 1'b0;
      avoid[i] = 1'b0;
    end
    lkp_valid = 1'b0;
    lkp_id = '0;
    lkp_gva = '0;
    lkp_vmid = '0;
    lkp_pcid = '0;
    lkp_acc = '0;
  end

  function automatic void push(logic [47:12] gva, logic [15:0] vmid, logic [11:0] pcid, logic [1:0] acc);
    lookup_t l;
    l.gva = gva;
    l.vmid = vmid;
    l.pcid = pcid;
    l.acc = acc;
    queue.push_back(l);
  endfunction

  function automatic int waiting();
    return queue.size() + int'(offering);
  endfunction

  // IDs outstanding at a reset stay unused until the test frees them
  function automatic void avoid_busy();
    for (int i = 0; i < 64; i++)
      avoid[i] = busy[i];
  endfunction

  function automatic void clear_avoid();
    for (int i = 0; i < 64; i++)
      avoid[i] = 1'b0;
  endfunction

  function automatic int busy_count();
    int n;
    n = 0;
    for (int i = 0; i < 64; i++)
      n += busy[i];
    return n;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (lkp_valid && lkp_ready) begin
        offering = 1'b0;
        accepted++;
        last_accept = cycle;
      end
      if (!lkp_valid)
        idle_cycles++;
      if (rsp_valid)
        busy[rsp_id] = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst_n)
      for (int i = 0; i < 64; i++)
        busy[i] = offering && lkp_id == 6'(i);
    if (!offering && queue.size() > 0)
      for (int n = 0; n < 64; n++) begin
        int id;
        id = (next_id + n) % 64;
        if (!busy[id] && !avoid[id]) begin
          lookup_t l;
          l = queue.pop_front();
          lkp_id = 6'(id);
          lkp_gva = l.gva;
          lkp_vmid = l.vmid;
          lkp_pcid = l.pcid;
          lkp_acc = l.acc;
          busy[id] = 1'b1;
          offering = 1'b1;
          next_id = (id + 1) % 64;
          break;
        end
      end
    lkp_valid = offering;
  end

endmodule
