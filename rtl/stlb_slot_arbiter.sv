// Pipeline slot arbiter and slot register of the lookup port. Every cycle one
// slot enters L1: the lookup taken at the last edge or, when lkp_ready was low,
// an invalidation, a final beat, a replay of a parked miss or a bubble.
// lkp_ready is a registered output, so we decide a cycle ahead whether the next
// slot is free for a lookup, and pick any other slot in the cycle before it
// enters. The lookup pins feed their own flops, and the banks see a mux of
// those and the register of the other slot.
module stlb_slot_arbiter
  import stlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,

  // Lookup port
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [5:0]   lkp_id,
  input  logic [47:12] lkp_gva,
  input  logic [15:0]  lkp_vmid,
  input  logic [11:0]  lkp_pcid,
  input  logic [1:0]   lkp_acc,

  // Bank status
  input  logic         banks_ready,
  input  logic [3:0]   bank_retry_room,
  input  logic [3:0]   bank_parked,

  // Answer buffers
  input  logic         answer_aged,

  // Invalidation unit
  input  logic         inv_offer,
  input  logic         inv_busy,
  input  logic         inv_request,
  output logic         inv_grant,
  input  logic [1:0]   inv_kind,
  input  logic [15:0]  inv_vmid,
  input  logic [11:0]  inv_pcid,
  input  logic [47:12] inv_page,

  // Final beats from the walk unit
  input  logic         final_valid,
  output logic         final_grant,
  input  logic [5:0]   final_id,
  input  logic [1:0]   final_kind,
  input  logic [127:0] final_data,
  input  logic         final_poisoned,

  // Slot in L1
  output logic [3:0]   slot_bank,
  output logic [2:0]   slot_kind,
  output logic [5:0]   slot_id,
  output logic [47:12] slot_page,
  output logic [15:0]  slot_vmid,
  output logic [11:0]  slot_pcid,
  output logic [1:0]   slot_acc,
  output logic [1:0]   slot_fill_kind,
  output logic         slot_fill_poisoned,
  output logic [127:0] slot_fill_data,
  output logic         slot_lookup,
  output logic         slot_replay,

  output logic         event_lookup
);

  // A slot that leaves the response port free at L4 is remembered this long,
  // so that one aged answer asks for one bubble only
  localparam int HISTORY = 5;

  logic         lookup_valid_q;
  logic [5:0]   lookup_id_q;
  logic [47:12] lookup_gva_q;
  logic [15:0]  lookup_vmid_q;
  logic [11:0]  lookup_pcid_q;
  logic [1:0]   lookup_acc_q;
  logic         ready_q;
  logic         taken_q;

  logic         other_valid_q;
  logic [3:0]   other_bank_q;
  logic [2:0]   other_kind_q;
  logic [5:0]   other_id_q;
  logic [47:12] other_page_q;
  logic [15:0]  other_vmid_q;
  logic [11:0]  other_pcid_q;
  logic [1:0]   other_fill_kind_q;
  logic         other_poisoned_q;
  logic [127:0] other_data_q;

  logic [3:0][1:0]     cooldown_q;
  logic [1:0]          replay_pointer_q;
  logic [HISTORY-1:0]  free_history_q;

  logic         hold;
  logic         fill_in_l1;
  logic         grant_fill;
  logic         grant_replay;
  logic         slot_free;
  logic [3:0]   replay_eligible;
  logic [3:0]   replay_next;
  logic [3:0]   replay_grant;
  logic [1:0]   replay_bank;
  logic         fill_wanted;
  logic         replay_wanted;
  logic         bubble_wanted;
  logic         ready_next;

  // Lookup pin registers
  always_ff @(posedge clk) begin
    lookup_valid_q <= lkp_valid;
    lookup_id_q    <= lkp_id;
    lookup_gva_q   <= lkp_gva;
    lookup_vmid_q  <= lkp_vmid;
    lookup_pcid_q  <= lkp_pcid;
    lookup_acc_q   <= lkp_acc;
  end

  assign lkp_ready = ready_q & rst_sync_n;

  // Non-lookup slot choice
  assign hold       = inv_busy | ~banks_ready;
  assign fill_in_l1 = ~taken_q & other_valid_q & (other_kind_q == SLOT_FILL);

  // Consecutive fill slots are never given, which the 2 MB write buffer needs
  assign grant_fill = ~ready_q & ~hold & final_valid & ~fill_in_l1;
  assign inv_grant  = ~ready_q & inv_request;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      replay_eligible[b] = bank_parked[b] & (cooldown_q[b] == 2'd0);
    end
  end

  always_comb begin
    replay_bank = replay_pointer_q;
    for (int i = 3; i >= 0; i--) begin
      if (replay_eligible[2'(replay_pointer_q + 2'(i))]) begin
        replay_bank = replay_pointer_q + 2'(i);
      end
    end
  end

  assign grant_replay = ~ready_q & ~hold & ~grant_fill & (|replay_eligible);

  always_comb begin
    replay_grant = '0;
    replay_grant[replay_bank] = grant_replay;
  end

  assign final_grant = grant_fill;
  assign slot_free   = ~ready_q & ~grant_replay;

  // Other slot register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_valid_q <= 1'b0;
    end else begin
      other_valid_q <= inv_grant | grant_fill | grant_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_grant) begin
      other_bank_q <= 4'b1111;
      other_kind_q <= SLOT_INV_ALL + {1'b0, inv_kind};
      other_page_q <= inv_page;
      other_vmid_q <= inv_vmid;
      other_pcid_q <= inv_pcid;
    end else if (grant_fill) begin
      other_bank_q      <= 4'b0001 << final_id[5:4];
      other_kind_q      <= SLOT_FILL;
      other_id_q        <= final_id;
      other_page_q      <= final_data[35:0];
      other_vmid_q      <= final_data[51:36];
      other_pcid_q      <= final_data[63:52];
      other_fill_kind_q <= final_kind;
      other_poisoned_q  <= final_poisoned;
      other_data_q      <= final_data;
    end else if (grant_replay) begin
      other_bank_q <= 4'b0001 << replay_bank;
      other_kind_q <= SLOT_REPLAY;
    end
  end

  // Replay pacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cooldown_q       <= '0;
      replay_pointer_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (replay_grant[b]) begin
          cooldown_q[b] <= 2'd3;
        end else if (cooldown_q[b] != 2'd0) begin
          cooldown_q[b] <= cooldown_q[b] - 2'd1;
        end
      end
      if (grant_replay) begin
        replay_pointer_q <= replay_bank + 2'd1;
      end
    end
  end

  // Free response cycles already on their way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_history_q <= '0;
    end else begin
      free_history_q <= {free_history_q[HISTORY-2:0], slot_free};
    end
  end

  // Lookup ready, a cycle ahead
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      replay_next[b] = bank_parked[b] & (cooldown_q[b] <= 2'd1) & ~replay_grant[b];
    end
  end

  assign fill_wanted   = final_valid & ~grant_fill;
  assign replay_wanted = |replay_next;
  assign bubble_wanted = answer_aged & ~slot_free & ~(|free_history_q);

  // An invalidation offered now drops the next cycle's lookup, so that no
  // lookup accepted after it can enter the pipeline ahead of its slot
  assign ready_next = banks_ready & ~inv_offer & ~inv_busy & ~fill_wanted
                    & ~replay_wanted & ~bubble_wanted & (&bank_retry_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      taken_q <= lkp_ready;
    end
  end

  // Slot in L1
  assign slot_lookup = taken_q & lookup_valid_q;
  assign slot_replay = ~taken_q & other_valid_q & (other_kind_q == SLOT_REPLAY);

  always_comb begin
    if (taken_q) begin
      slot_bank          = slot_lookup ? (4'b0001 << lookup_gva_q[13:12]) : 4'b0000;
      slot_kind          = SLOT_LOOKUP;
      slot_id            = lookup_id_q;
      slot_page          = lookup_gva_q;
      slot_vmid          = lookup_vmid_q;
      slot_pcid          = lookup_pcid_q;
      slot_acc           = lookup_acc_q;
      slot_fill_kind     = 2'd0;
      slot_fill_poisoned = 1'b0;
    end else begin
      slot_bank          = other_valid_q ? other_bank_q : 4'b0000;
      slot_kind          = other_kind_q;
      slot_id            = other_id_q;
      slot_page          = other_page_q;
      slot_vmid          = other_vmid_q;
      slot_pcid          = other_pcid_q;
      slot_acc           = 2'd0;
      slot_fill_kind     = other_fill_kind_q;
      slot_fill_poisoned = other_poisoned_q;
    end
  end

  assign slot_fill_data = other_data_q;
  assign event_lookup   = slot_lookup;

endmodule
