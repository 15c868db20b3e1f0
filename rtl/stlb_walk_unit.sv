// Walk side of the top: issues the banks' walk requests to the walker, starting
// from the deepest guest table pointer found in the partial-walk cache and
// translated through the stage-two TLB, and takes the walker's beats in order.
// Stage-two and partial-walk beats are written here; final beats are shown to
// the slot arbiter. The walk table records which walks are outstanding and
// which an invalidation has poisoned. Bank request fields are packed one row a
// bank, row b belonging to u_bank<b>.
module stlb_walk_unit (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               ctrl_parity,
  input  logic               fill_allow,

  // Bank walk requests
  input  logic [3:0]         bank_walk_valid,
  input  logic [3:0][3:0]    bank_walk_entry,
  input  logic [3:0][35:0]   bank_walk_page,
  input  logic [3:0][15:0]   bank_walk_vmid,
  input  logic [3:0][11:0]   bank_walk_pcid,
  input  logic [3:0][1:0]    bank_walk_acc,
  output logic [3:0]         bank_walk_take,

  // Walker
  output logic               walk_req_valid,
  input  logic               walk_req_ready,
  output logic [5:0]         walk_req_id,
  output logic [47:12]       walk_req_gva,
  output logic [15:0]        walk_req_vmid,
  output logic [11:0]        walk_req_pcid,
  output logic [1:0]         walk_req_acc,
  output logic [2:0]         walk_req_level,
  output logic [39:0]        walk_req_ptr,
  output logic               walk_req_ptr_host,
  input  logic               walk_fill_valid,
  input  logic [5:0]         walk_fill_id,
  input  logic [2:0]         walk_fill_kind,
  input  logic [127:0]       walk_fill_data,
  output logic               walk_fill_ready_q,

  // Final beats to the slot arbiter
  output logic               final_valid,
  input  logic               final_grant,
  output logic [5:0]         final_id,
  output logic [1:0]         final_kind,
  output logic [127:0]       final_data,
  output logic               final_poisoned,

  // Invalidation unit
  input  logic               poison_valid,
  input  logic               poison_all,
  input  logic [15:0]        poison_vmid,
  input  logic               inv_active,
  input  logic               inv_sweep_start,
  input  logic [1:0]         inv_sweep_kind,
  input  logic [15:0]        inv_sweep_vmid,
  input  logic [39:0]        inv_sweep_addr,
  output logic               inv_sweep_done,
  output logic               inv_hold,

  // Counter pulses
  output logic               event_walk,
  output logic               event_dropped,
  output logic               event_parity
);

  logic         poison_q;
  logic         inv_busy;
  logic         table_hold;
  logic         issue_delayed;

  logic         head_valid;
  logic [5:0]   head_id;
  logic [2:0]   head_kind;
  logic [109:0] head_data;
  logic         head_pop;
  logic         head_final;
  logic         head_stage2;
  logic         head_partial;
  logic         head_level_ok;
  logic         head_outstanding;
  logic         head_owned;
  logic         head_live;
  logic         head_poisoned;
  logic [63:0]  owner_q;
  logic         head_drop;
  logic         granted;

  logic         issue_valid;
  logic [5:0]   issue_id;
  logic [15:0]  issue_vmid;

  logic         probe_start;
  logic [47:21] probe_gva;
  logic [15:0]  probe_vmid;
  logic [11:0]  probe_pcid;
  logic         probe_ready;
  logic         probe_done;
  logic         probe_hit;
  logic [1:0]   probe_level;
  logic [39:0]  probe_frame;

  logic         translate_start;
  logic [39:0]  translate_frame;
  logic         translate_ready;
  logic         translate_done;
  logic         translate_hit;
  logic [39:0]  translate_host_frame;

  logic         partial_fill_request;
  logic         partial_fill_done;
  logic         partial_sweep_busy;
  logic         partial_parity;
  logic         stage2_fill_request;
  logic         stage2_fill_done;
  logic         stage2_sweep_busy;
  logic         stage2_parity;

  // No probe or issue from an accepted invalidation until its sweeps end; the
  // registered poison pulse covers the cycle before inv_active rises
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      poison_q <= 1'b0;
    else
      poison_q <= poison_valid;
  end

  assign inv_busy = inv_active | poison_valid | poison_q | inv_sweep_start
                  | partial_sweep_busy | stage2_sweep_busy;

  // Beat queue
  // A beat is owned by its walk only if the walk owned beats at the edge that
  // took it, so that a walk loaded for its offer at that edge, or later, cannot
  // own the beat.
  stlb_fill_input u_fill_input (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fill_allow  (fill_allow),
    .fill_valid   (walk_fill_valid),
    .fill_id      (walk_fill_id),
    .fill_kind    (walk_fill_kind),
    .fill_data    (walk_fill_data),
    .owner_q      (owner_q),
    .fill_ready_q (walk_fill_ready_q),
    .issue_valid  (issue_valid),
    .issue_id     (issue_id),
    .head_valid   (head_valid),
    .head_id      (head_id),
    .head_kind    (head_kind),
    .head_data    (head_data),
    .head_owned   (head_owned),
    .head_pop     (head_pop)
  );

  // Walk table
  stlb_walk_table u_table (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_id           (issue_id),
    .issue_vmid         (issue_vmid),
    .poison_valid       (poison_valid),
    .poison_all         (poison_all),
    .poison_vmid        (poison_vmid),
    .lookup_id          (head_id),
    .lookup_outstanding (head_outstanding),
    .lookup_poisoned    (head_poisoned),
    .grant_valid        (granted),
    .owner_q            (owner_q),
    .inv_hold           (table_hold)
  );

  // Head beat dispatch
  assign head_final = head_kind <= stlb_pkg::BEAT_FAULT;
  assign head_stage2 = head_kind == stlb_pkg::BEAT_STAGE2;
  assign head_partial = head_kind == stlb_pkg::BEAT_PARTIAL;
  assign head_level_ok = ~head_data[29] & (head_data[28:27] != 2'd0);
  assign head_live = head_owned & head_outstanding;

  assign final_valid = head_valid & head_final & head_live;
  assign final_id = head_id;
  assign final_kind = head_kind[1:0];
  assign final_data = {18'd0, head_data};
  assign final_poisoned = head_poisoned;
  assign granted = final_valid & final_grant;

  // A partial-walk beat with no valid level writes nothing and is dropped
  assign head_drop = head_valid
                   & (~head_live
                   | (~head_final & head_poisoned)
                   | (head_partial & ~head_level_ok));

  assign stage2_fill_request = head_valid & head_stage2 & head_live & ~head_poisoned;
  assign partial_fill_request = head_valid & head_partial & head_level_ok & head_live & ~head_poisoned;

  assign head_pop = head_drop | granted | stage2_fill_done | partial_fill_done;

  // A poisoned final beat writes and answers nothing, so it counts as dropped
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      event_dropped <= 1'b0;
    else
      event_dropped <= head_drop | (granted & head_poisoned);
  end

  // Invalidation hold
  assign inv_hold = table_hold | issue_delayed;

  // Issue
  stlb_walk_issue u_issue (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bank_walk_valid      (bank_walk_valid),
    .bank_walk_entry      (bank_walk_entry),
    .bank_walk_page       (bank_walk_page),
    .bank_walk_vmid       (bank_walk_vmid),
    .bank_walk_pcid       (bank_walk_pcid),
    .bank_walk_acc        (bank_walk_acc),
    .bank_walk_take       (bank_walk_take),
    .inv_busy             (inv_busy),
    .probe_start          (probe_start),
    .probe_gva            (probe_gva),
    .probe_vmid           (probe_vmid),
    .probe_pcid           (probe_pcid),
    .probe_ready          (probe_ready),
    .probe_done           (probe_done),
    .probe_hit            (probe_hit),
    .probe_level          (probe_level),
    .probe_frame          (probe_frame),
    .translate_start      (translate_start),
    .translate_frame      (translate_frame),
    .translate_ready      (translate_ready),
    .translate_done       (translate_done),
    .translate_hit        (translate_hit),
    .translate_host_frame (translate_host_frame),
    .walk_req_valid       (walk_req_valid),
    .walk_req_ready       (walk_req_ready),
    .walk_req_id          (walk_req_id),
    .walk_req_gva         (walk_req_gva),
    .walk_req_vmid        (walk_req_vmid),
    .walk_req_pcid        (walk_req_pcid),
    .walk_req_acc         (walk_req_acc),
    .walk_req_level       (walk_req_level),
    .walk_req_ptr         (walk_req_ptr),
    .walk_req_ptr_host    (walk_req_ptr_host),
    .issue_valid          (issue_valid),
    .issue_id             (issue_id),
    .issue_vmid           (issue_vmid),
    .event_walk           (event_walk),
    .delayed              (issue_delayed)
  );

  // Partial-walk cache
  stlb_partial_walk_cache u_partial_walk (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .ctrl_parity  (ctrl_parity),
    .probe_start  (probe_start),
    .probe_cancel (inv_busy),
    .probe_gva    (probe_gva),
    .probe_vmid   (probe_vmid),
    .probe_pcid   (probe_pcid),
    .probe_ready  (probe_ready),
    .probe_done   (probe_done),
    .probe_hit    (probe_hit),
    .probe_level  (probe_level),
    .probe_frame  (probe_frame),
    .fill_request (partial_fill_request),
    .fill_tag     (head_data[26:0]),
    .fill_level   (head_data[28:27]),
    .fill_vmid    (head_data[45:30]),
    .fill_pcid    (head_data[57:46]),
    .fill_frame   (head_data[97:58]),
    .fill_done    (partial_fill_done),
    .sweep_start  (inv_sweep_start),
    .sweep_kind   (inv_sweep_kind),
    .sweep_vmid   (inv_sweep_vmid),
    .sweep_busy   (partial_sweep_busy),
    .event_parity (partial_parity)
  );

  // Stage-two TLB
  stlb_stage2_tlb u_stage2 (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .ctrl_parity          (ctrl_parity),
    .translate_start      (translate_start),
    .translate_cancel     (inv_busy),
    .translate_frame      (translate_frame),
    .translate_vmid       (probe_vmid),
    .translate_ready      (translate_ready),
    .translate_done       (translate_done),
    .translate_hit        (translate_hit),
    .translate_host_frame (translate_host_frame),
    .fill_request         (stage2_fill_request),
    .fill_frame           (head_data[39:0]),
    .fill_vmid            (head_data[55:40]),
    .fill_host_frame      (head_data[95:56]),
    .fill_perm            (head_data[99:96]),
    .fill_host_size       (head_data[101:100]),
    .fill_done            (stage2_fill_done),
    .sweep_start          (inv_sweep_start),
    .sweep_kind           (inv_sweep_kind),
    .sweep_vmid           (inv_sweep_vmid),
    .sweep_addr           (inv_sweep_addr),
    .sweep_busy           (stage2_sweep_busy),
    .event_parity         (stage2_parity)
  );

  // Sweep status and parity pulse
  assign inv_sweep_done = ~(partial_sweep_busy | stage2_sweep_busy);
  assign event_parity = partial_parity | stage2_parity;

endmodule
