`timescale 1ns/1ps
// Invalidation source: offers queued invalidations back to back
module stlb_inv_driver
  import stlb_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic inv_ready,
  input logic inv_done,
  output logic inv_valid,
  output logic [1:0] inv_kind,
  output logic [15:0] inv_vmid,
  output logic [11:0] inv_pcid,
  output logic [51:12] inv_addr
);

  inv_t queue [$];
  bit offering;
  longint accepted;
  longint done;

  initial begin
    offering = 1'b0;
    accepted = 0;
    done = 0;
    inv_valid = 1'b0;
    inv_kind = '0;
    inv_vmid = '0;
    inv_pcid = '0;
    inv_addr = '0;
  end

  function automatic void push(logic [1:0] kind, logic [15:0] vmid, logic [11:0] pcid, logic [51:12] addr);
    inv_t v;
    v.kind = kind;
    v.vmid = vmid;
    v.pcid = pcid;
    v.addr = addr;
    queue.push_back(v);
  endfunction

  function automatic int waiting();
    return queue.size() + int'(offering);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      done = accepted;
    end else begin
      if (inv_valid && inv_ready) begin
        offering = 1'b0;
        accepted++;
      end
      if (inv_done)
        done++;
    end
  end

  always @(negedge core_clk) begin
    if (!offering && queue.size() > 0) begin
      inv_t v;
      v = queue.pop_front();
      inv_kind = v.kind;
      inv_vmid = v.vmid;
      inv_pcid = v.pcid;
      inv_addr = v.addr;
      offering = 1'b1;
    end
    inv_valid = offering;
  end

endmodule
