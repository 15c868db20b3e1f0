// Invalidation unit: runs the invalidations of the north port one at a time.
// At acceptance it poisons the walks that the invalidation covers, then takes
// one slot to the banks and the 2 MB array and starts the walk-side sweep. No
// other slot is given until inv_done, which waits for every sweep, the
// pipeline and the answer buffers.
module stlb_inv_unit
  import stlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,

  // Invalidation port
  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [1:0]   inv_kind,
  input  logic [15:0]  inv_vmid,
  input  logic [11:0]  inv_pcid,
  input  logic [51:12] inv_addr,
  output logic         inv_done,

  input  logic         banks_ready,
  input  logic         walk_hold,

  // Slot arbiter
  output logic         offer,
  output logic         busy,
  output logic         slot_request,
  input  logic         slot_grant,
  output logic [1:0]   slot_kind,
  output logic [15:0]  slot_vmid,
  output logic [11:0]  slot_pcid,
  output logic [47:12] slot_page,

  // Walk unit
  output logic         poison_valid,
  output logic         poison_all,
  output logic [15:0]  poison_vmid,
  output logic         sweep_start,
  output logic [1:0]   sweep_kind,
  output logic [15:0]  sweep_vmid,
  output logic [39:0]  sweep_addr,
  input  logic         walk_sweep_done,

  // Completion
  input  logic [3:0]   bank_busy,
  input  logic         large_busy,
  input  logic         pipe_busy,
  input  logic         answers_pending
);

  // Bank busy reaches us through the bank's request and busy registers and
  // our own, so it is first sampled this many cycles after the slot
  localparam logic [2:0] SETTLE = 3'd6;

  logic         pin_valid_q;
  logic [1:0]   pin_kind_q;
  logic [15:0]  pin_vmid_q;
  logic [11:0]  pin_pcid_q;
  logic [51:12] pin_addr_q;
  logic         taken_q;
  logic         ready_q;
  logic         arriving;

  logic         current_valid_q;
  logic         current_slotted_q;
  logic [1:0]   current_kind_q;
  logic [15:0]  current_vmid_q;
  logic [11:0]  current_pcid_q;
  logic [51:12] current_addr_q;

  logic [2:0]   settle_q;
  logic [3:0]   bank_busy_q;
  logic         done_q;
  logic         complete;

  // Pin registers
  always_ff @(posedge clk) begin
    pin_valid_q <= inv_valid;
    pin_kind_q  <= inv_kind;
    pin_vmid_q  <= inv_vmid;
    pin_pcid_q  <= inv_pcid;
    pin_addr_q  <= inv_addr;
  end

  assign inv_ready = ready_q & rst_sync_n;
  assign offer     = inv_valid & inv_ready;
  assign arriving  = pin_valid_q & taken_q;

  // Poison at acceptance
  assign poison_valid = arriving;
  assign poison_all   = (pin_kind_q == INV_ALL);
  assign poison_vmid  = pin_vmid_q;

  // Completion
  assign complete = current_valid_q & current_slotted_q & (settle_q == 3'd0)
                  & ~(|bank_busy_q) & ~large_busy & walk_sweep_done
                  & ~pipe_busy & ~answers_pending;

  // Current invalidation
  // Ready never rises while one is in progress, so an arriving invalidation
  // always finds the current place free and starts at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q   <= 1'b0;
      current_slotted_q <= 1'b0;
    end else if (arriving) begin
      current_valid_q   <= 1'b1;
      current_slotted_q <= 1'b0;
    end else if (complete) begin
      current_valid_q   <= 1'b0;
      current_slotted_q <= 1'b0;
    end else if (slot_grant) begin
      current_slotted_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (arriving) begin
      current_kind_q <= pin_kind_q;
      current_vmid_q <= pin_vmid_q;
      current_pcid_q <= pin_pcid_q;
      current_addr_q <= pin_addr_q;
    end
  end

  assign busy = arriving | current_valid_q;

  // Slot request
  assign slot_request = current_valid_q & ~current_slotted_q;
  assign slot_kind    = current_kind_q;
  assign slot_vmid    = current_vmid_q;
  assign slot_pcid    = current_pcid_q;
  assign slot_page    = current_addr_q[47:12];

  // Walk-side sweep starts with the slot
  assign sweep_start = slot_grant;
  assign sweep_kind  = current_kind_q;
  assign sweep_vmid  = current_vmid_q;
  assign sweep_addr  = current_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q    <= '0;
      bank_busy_q <= '0;
    end else begin
      bank_busy_q <= bank_busy;
      if (slot_grant) begin
        settle_q <= SETTLE;
      end else if (settle_q != 3'd0) begin
        settle_q <= settle_q - 3'd1;
      end
    end
  end

  // Ready is registered, so it is never high in two cycles running: a transfer
  // taken in one cycle is seen as busy before ready can rise again, and no
  // second invalidation is ever taken to wait behind the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      taken_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      ready_q <= banks_ready & ~walk_hold & ~busy & ~ready_q;
      taken_q <= inv_ready;
      done_q  <= complete;
    end
  end

  assign inv_done = done_q & rst_sync_n;

endmodule
