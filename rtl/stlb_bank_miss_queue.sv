// Miss queue of the bank: one entry for each page being walked
//
// Misses commit at L4 in slot order, and final beats release their entry at
// L4 too, so each commit sees every earlier allocation and release. A miss
// joins an entry that waits for the same page, VMID, PCID and access type, else
// takes the lowest free entry, else is parked. After its final beat an entry
// answers its waiters one per credit and is then free. Answering entries take
// turns, lowest first, and each turn has a cycle to choose the entry and one
// to load its waiters before the answers. A poisoned final beat offers the
// same entry's walk again, and the entry keeps its waiters.
module stlb_bank_miss_queue
  import stlb_pkg::MQ_ENTRIES;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // commit at L4
  input  logic                  miss,
  input  logic [47:12]          miss_page,
  input  logic [15:0]           miss_vmid,
  input  logic [11:0]           miss_pcid,
  input  logic [1:0]            miss_acc,
  input  logic                  release_valid,
  input  logic                  release_poisoned,
  input  logic [3:0]            release_entry,
  input  logic [45:0]           release_result,
  output logic                  waiter_write,
  output logic [3:0]            waiter_entry,
  output logic                  park,
  output logic                  event_merge,

  // answers
  output logic                  answer_load,
  output logic [3:0]            answer_entry,
  input  logic                  pick_valid,
  input  logic [5:0]            pick_id,
  output logic                  answer_send,
  input  logic                  ans_credit,
  output logic                  ans_valid,
  output logic [5:0]            ans_id,
  output logic                  ans_fault,
  output logic [39:0]           ans_frame,
  output logic [3:0]            ans_perm,
  output logic                  ans_size,

  // walk requests
  input  logic                  walk_take,
  output logic                  walk_valid,
  output logic [3:0]            walk_entry,
  output logic [47:12]          walk_page,
  output logic [15:0]           walk_vmid,
  output logic [11:0]           walk_pcid,
  output logic [1:0]            walk_acc,

  output logic                  entry_free,
  output logic                  answering
);

  localparam int ENTRY_BITS = $clog2(MQ_ENTRIES);

  logic [MQ_ENTRIES-1:0] valid_q;
  logic [MQ_ENTRIES-1:0] need_walk_q;
  logic [MQ_ENTRIES-1:0] answering_q;
  logic [MQ_ENTRIES-1:0][47:12] page_q;
  logic [MQ_ENTRIES-1:0][15:0]  vmid_q;
  logic [MQ_ENTRIES-1:0][11:0]  pcid_q;
  logic [MQ_ENTRIES-1:0][1:0]   acc_q;

  // merge or allocate
  logic [MQ_ENTRIES-1:0] merge_match;
  logic [MQ_ENTRIES-1:0] free;
  logic [MQ_ENTRIES-1:0] allocate_select;
  logic [3:0]            merge_entry;
  logic [3:0]            free_entry;
  logic                  merge;
  logic                  allocate;

  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      merge_match[e] = valid_q[e] & !answering_q[e] & (page_q[e] == miss_page) & (vmid_q[e] == miss_vmid) & (pcid_q[e] == miss_pcid) & (acc_q[e] == miss_acc);
      free[e] = !valid_q[e];
    end
  end

  // At most one waiting entry holds a given key, since a miss allocates only
  // when none matches, so the merge entry is encoded without priority.
  always_comb begin
    merge_entry = 4'd0;
    free_entry = 4'd0;
    for (int e = 0; e < MQ_ENTRIES; e++)
      merge_entry = merge_entry | ({4{merge_match[e]}} & 4'(e));
    for (int e = MQ_ENTRIES - 1; e >= 0; e--) begin
      if (free[e])
        free_entry = 4'(e);
    end
  end

  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      allocate_select[e] = free[e] & (free_entry == 4'(e));
    end
  end

  assign merge = miss & (|merge_match);
  assign allocate = miss & !(|merge_match) & (|free);
  assign park = miss & !(|merge_match) & !(|free);
  assign waiter_write = merge | allocate;
  assign waiter_entry = merge ? merge_entry : free_entry;
  assign entry_free = |free;

  // walk offer
  logic [MQ_ENTRIES-1:0] walk_wanted;
  logic [ENTRY_BITS-1:0] walk_pick;
  logic                  walk_load;

  assign walk_wanted = valid_q & need_walk_q;
  assign walk_load = !walk_valid & (|walk_wanted);

  always_comb begin
    walk_pick = '0;
    for (int e = MQ_ENTRIES - 1; e >= 0; e--) begin
      if (walk_wanted[e])
        walk_pick = ENTRY_BITS'(e);
    end
  end

  // The offer drops at the edge after the take is seen, and is loaded again
  // no earlier than the next edge, so it is low for at least one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_valid <= 1'b0;
    else if (walk_valid && walk_take)
      walk_valid <= 1'b0;
    else if (walk_load)
      walk_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_entry <= 4'(walk_pick);
      walk_page <= page_q[walk_pick];
      walk_vmid <= vmid_q[walk_pick];
      walk_pcid <= pcid_q[walk_pick];
      walk_acc <= acc_q[walk_pick];
    end
  end

  // entry to answer
  logic                  answer_valid_q;
  logic                  answer_loaded_q;
  logic [ENTRY_BITS-1:0] answer_entry_q;
  logic [ENTRY_BITS-1:0] answer_next;
  logic [MQ_ENTRIES-1:0] answer_done;
  logic [1:0]            credit_q;

  always_comb begin
    answer_next = '0;
    for (int e = MQ_ENTRIES - 1; e >= 0; e--) begin
      if (answering_q[e])
        answer_next = ENTRY_BITS'(e);
    end
  end

  // Every entry has a waiter when it is released, so a loaded entry with no
  // candidate left has answered them all.
  always_comb begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      answer_done[e] = answer_loaded_q & !pick_valid & (answer_entry_q == ENTRY_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
      answer_loaded_q <= 1'b0;
      answer_entry_q <= '0;
    end else if (!answer_valid_q) begin
      answer_valid_q <= |answering_q;
      answer_entry_q <= answer_next;
    end else if (!answer_loaded_q) begin
      answer_loaded_q <= 1'b1;
    end else if (!pick_valid) begin
      answer_valid_q <= 1'b0;
      answer_loaded_q <= 1'b0;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      if (!rst_n) begin
        valid_q[e] <= 1'b0;
        need_walk_q[e] <= 1'b0;
        answering_q[e] <= 1'b0;
      end else if (allocate && allocate_select[e]) begin
        valid_q[e] <= 1'b1;
        need_walk_q[e] <= 1'b1;
        answering_q[e] <= 1'b0;
      end else if (answer_done[e]) begin
        valid_q[e] <= 1'b0;
        answering_q[e] <= 1'b0;
      end else begin
        if (release_valid && release_entry == 4'(e) && valid_q[e]) begin
          if (release_poisoned)
            need_walk_q[e] <= 1'b1;
          else
            answering_q[e] <= 1'b1;
        end else if (walk_load && walk_pick == ENTRY_BITS'(e)) begin
          need_walk_q[e] <= 1'b0;
        end
      end
    end
  end

  // An answering entry takes no merges, so from its release on its page and
  // VMID fields hold the walk result instead: the frame, then the
  // permissions, the 2 MB size bit and the fault bit. Each entry's fields sit
  // behind their own clock gate.
  for (genvar e = 0; e < MQ_ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic         load_key;
    logic         load_result;
    logic [47:12] entry_page;
    logic [15:0]  entry_vmid;
    logic [11:0]  entry_pcid;
    logic [1:0]   entry_acc;

    assign load_key = allocate & allocate_select[e];
    assign load_result = release_valid & !release_poisoned & (release_entry == 4'(e));

    stlb_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_key | load_result),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load_result) begin
        entry_page <= release_result[35:0];
        entry_vmid <= {6'd0, release_result[45:36]};
      end else begin
        entry_page <= miss_page;
        entry_vmid <= miss_vmid;
        entry_pcid <= miss_pcid;
        entry_acc <= miss_acc;
      end
    end

    assign page_q[e] = entry_page;
    assign vmid_q[e] = entry_vmid;
    assign pcid_q[e] = entry_pcid;
    assign acc_q[e] = entry_acc;
  end

  assign answer_load = answer_valid_q & !answer_loaded_q;
  assign answer_entry = 4'(answer_entry_q);
  assign answer_send = answer_loaded_q & pick_valid & (credit_q != 2'd0);
  assign answering = (|answering_q) | (credit_q != 2'd2);

  // answer credits, two at reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= 2'd2;
    else
      credit_q <= credit_q - 2'(answer_send) + 2'(ans_credit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ans_valid <= 1'b0;
      event_merge <= 1'b0;
    end else begin
      ans_valid <= answer_send;
      event_merge <= merge;
    end
  end

  logic [47:12] answer_page;
  logic [9:0]   answer_vmid;

  assign answer_page = page_q[answer_entry_q];
  assign answer_vmid = vmid_q[answer_entry_q][9:0];

  always_ff @(posedge clk) begin
    ans_id <= pick_id;
    ans_frame <= {answer_vmid[3:0], answer_page};
    ans_perm <= answer_vmid[7:4];
    ans_size <= answer_vmid[8];
    ans_fault <= answer_vmid[9];
  end

endmodule
