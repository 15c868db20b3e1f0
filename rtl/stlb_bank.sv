// Bank partition of the combined 4 KB array, with its miss queue
//
// Every input is registered at the bank's edge at the end of L1. The four way
// macros are read at L2, compared at L3 with the result registered at the
// edge, and a miss merges, allocates or parks at L4 once the top's 2 MB result
// has arrived. Final beats write their way at L2 and release their miss-queue
// entry at L4, so fills and misses meet in slot order.
module stlb_bank
  import stlb_pkg::MQ_ENTRIES;
  import stlb_pkg::SLOT_LOOKUP;
  import stlb_pkg::SLOT_FILL;
  import stlb_pkg::SLOT_INV_ALL;
  import stlb_pkg::SLOT_INV_VMID;
  import stlb_pkg::SLOT_INV_ADDR;
  import stlb_pkg::SLOT_INV_GPA;
  import stlb_pkg::SLOT_REPLAY;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // request slot
  input  logic         req_valid,
  input  logic [2:0]   req_kind,
  input  logic [5:0]   req_id,
  input  logic [47:12] req_page,
  input  logic [15:0]  req_vmid,
  input  logic [11:0]  req_pcid,
  input  logic [1:0]   req_acc,
  input  logic [1:0]   req_fill_kind,
  input  logic         req_fill_poisoned,
  input  logic [127:0] req_fill_data,
  input  logic         large_hit,
  input  logic         ctrl_enable,
  input  logic         ctrl_parity,

  // lookup result
  output logic         lres_valid,
  output logic [5:0]   lres_id,
  output logic         lres_hit,
  output logic         lres_replay,
  output logic [39:0]  lres_frame,
  output logic [3:0]   lres_perm,

  // waiter answers
  output logic         ans_valid,
  output logic [5:0]   ans_id,
  output logic         ans_fault,
  output logic [39:0]  ans_frame,
  output logic [3:0]   ans_perm,
  output logic         ans_size,
  input  logic         ans_credit,

  // walk requests
  output logic         walk_valid,
  input  logic         walk_take,
  output logic [3:0]   walk_entry,
  output logic [47:12] walk_page,
  output logic [15:0]  walk_vmid,
  output logic [11:0]  walk_pcid,
  output logic [1:0]   walk_acc,

  // status and events
  output logic         retry_room,
  output logic         parked,
  output logic         busy,
  output logic         ready,
  output logic         event_merge,
  output logic         event_replay,
  output logic         event_parity
);

  // Scan chains are stitched by scan insertion, and the beat's top bits are
  // always 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = (^scan_in) ^ (^req_fill_data[127:110]);
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 4'b0000;

  // reset
  logic rst_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
    ready <= rst_n;
  end

  // edge registers
  logic         req_valid_q;
  logic [2:0]   req_kind_q;
  logic [5:0]   req_id_q;
  logic [47:12] req_page_q;
  logic [15:0]  req_vmid_q;
  logic [11:0]  req_pcid_q;
  logic [1:0]   req_acc_q;
  logic [1:0]   fill_kind_q;
  logic         fill_poisoned_q;
  logic [109:0] fill_data_q;
  logic         large_hit_q;
  logic         enable_q;
  logic         parity_q;
  logic         ans_credit_q;
  logic         walk_take_q;

  // The edge registers take no reset, so no gate stands between a port and
  // its flop. Every state register behind them is reset on its own.
  always_ff @(posedge core_clk) begin
    req_valid_q <= req_valid;
    ans_credit_q <= ans_credit;
    walk_take_q <= walk_take;
    req_kind_q <= req_kind;
    req_id_q <= req_id;
    req_page_q <= req_page;
    req_vmid_q <= req_vmid;
    req_pcid_q <= req_pcid;
    req_acc_q <= req_acc;
    fill_kind_q <= req_fill_kind;
    fill_poisoned_q <= req_fill_poisoned;
    fill_data_q <= req_fill_data[109:0];
    large_hit_q <= large_hit;
    enable_q <= ctrl_enable;
    parity_q <= ctrl_parity;
  end

  // slot at L2
  logic slot_lookup;
  logic slot_fill;
  logic slot_inv_all;
  logic slot_inv_vmid;
  logic slot_inv_addr;
  logic slot_inv_gpa;
  logic slot_replay;
  logic slot_inv;
  logic replay_take;
  logic inv_probe;
  logic fill_write;
  logic large_flag;

  assign slot_lookup = req_valid_q & (req_kind_q == SLOT_LOOKUP);
  assign slot_fill = req_valid_q & (req_kind_q == SLOT_FILL);
  assign slot_inv_all = req_valid_q & (req_kind_q == SLOT_INV_ALL);
  assign slot_inv_vmid = req_valid_q & (req_kind_q == SLOT_INV_VMID);
  assign slot_inv_addr = req_valid_q & (req_kind_q == SLOT_INV_ADDR);
  assign slot_inv_gpa = req_valid_q & (req_kind_q == SLOT_INV_GPA);
  assign slot_replay = req_valid_q & (req_kind_q == SLOT_REPLAY);
  assign slot_inv = slot_inv_all | slot_inv_vmid | slot_inv_addr | slot_inv_gpa;

  // Without the large-page flag an address invalidation only probes the set
  // of the address, through the same path as a lookup.
  assign inv_probe = slot_inv_addr & !large_flag;
  assign fill_write = slot_fill & (fill_kind_q == 2'd0) & !fill_poisoned_q;

  // parked miss for a replay
  logic         head_valid;
  logic [5:0]   head_id;
  logic [47:12] head_page;
  logic [15:0]  head_vmid;
  logic [11:0]  head_pcid;
  logic [1:0]   head_acc;

  assign replay_take = slot_replay & head_valid;

  // sweeps
  logic         sweep_active;
  logic         sweep_step;
  logic [7:0]   sweep_set;
  logic         sweep_addr;
  logic [47:12] sweep_page;
  logic [15:0]  sweep_vmid;
  logic [11:0]  sweep_pcid;

  stlb_bank_sweep u_sweep (
    .clk         (core_clk),
    .rst_n       (rst_q),
    .start_vmid  (slot_inv_vmid | slot_inv_gpa),
    .start_addr  (slot_inv_addr),
    .inv_page    (req_page_q),
    .inv_vmid    (req_vmid_q),
    .inv_pcid    (req_pcid_q),
    .clear_all   (slot_inv_all),
    .slot_busy   (req_valid_q),
    .large_piece (fill_write & (fill_data_q[109:108] != 2'd0)),
    .large_flag  (large_flag),
    .active      (sweep_active),
    .step        (sweep_step),
    .step_set    (sweep_set),
    .step_addr   (sweep_addr),
    .step_page   (sweep_page),
    .step_vmid   (sweep_vmid),
    .step_pcid   (sweep_pcid)
  );

  // L2 fields
  logic         l2_read;
  logic [7:0]   l2_set;
  logic [5:0]   l2_id;
  logic [47:12] l2_page;
  logic [15:0]  l2_vmid;
  logic [11:0]  l2_pcid;
  logic [1:0]   l2_acc;
  logic [1:0]   req_acc_load;

  // An access type of 3 walks and merges as a load.
  assign req_acc_load = (req_acc_q == 2'd3) ? 2'd0 : req_acc_q;

  assign l2_read = slot_lookup | replay_take | inv_probe | sweep_step;
  assign l2_id = replay_take ? head_id : req_id_q;
  assign l2_acc = replay_take ? head_acc : req_acc_load;

  // walk result of a final beat, carried to L4 in the page and VMID fields
  logic [39:0] fill_frame;
  logic [3:0]  fill_perm;
  logic        fill_size;
  logic        fill_fault;

  always_comb begin
    fill_frame = '0;
    fill_perm = fill_data_q[107:104];
    fill_size = 1'b0;
    fill_fault = 1'b0;
    case (fill_kind_q)
      2'd0:
        fill_frame = fill_data_q[103:64];
      2'd1: begin
        fill_frame = {fill_data_q[103:73], fill_data_q[8:0]};
        fill_size = 1'b1;
      end
      default: begin
        fill_perm = '0;
        fill_fault = 1'b1;
      end
    endcase
  end

  always_comb begin
    if (sweep_step) begin
      l2_page = sweep_page;
      l2_vmid = sweep_vmid;
      l2_pcid = sweep_pcid;
    end else if (replay_take) begin
      l2_page = head_page;
      l2_vmid = head_vmid;
      l2_pcid = head_pcid;
    end else if (slot_fill) begin
      l2_page = fill_frame[35:0];
      l2_vmid = {6'd0, fill_fault, fill_size, fill_perm, fill_frame[39:36]};
      l2_pcid = req_pcid_q;
    end else begin
      l2_page = req_page_q;
      l2_vmid = req_vmid_q;
      l2_pcid = req_pcid_q;
    end
  end

  // The set whose valid bits go to L3 is chosen straight from the edge
  // registers, because that read feeds a 256-way multiplexer.
  logic [7:0] l2_valid_set;

  always_comb begin
    if (!req_valid_q)
      l2_valid_set = sweep_set;
    else if (req_kind_q[2] && req_kind_q[1])
      l2_valid_set = head_page[21:14];
    else
      l2_valid_set = req_page_q[21:14];
  end

  always_comb begin
    if (sweep_step)
      l2_set = sweep_set;
    else if (slot_fill)
      l2_set = fill_data_q[9:2];
    else
      l2_set = l2_page[21:14];
  end

  // way macros
  logic [3:0]       fill_way;
  logic [127:0]     fill_word;
  logic [3:0][127:0] way_data;

  always_comb begin
    fill_word = '0;
    fill_word[25:0] = fill_data_q[35:10];
    fill_word[41:26] = fill_data_q[51:36];
    fill_word[53:42] = fill_data_q[63:52];
    fill_word[109:64] = fill_data_q[109:64];
    fill_word[63] = ^fill_word[62:0];
    fill_word[127] = ^fill_word[126:64];
  end

  // A fill enables all four macros and writes only its way, so the enable
  // does not wait for the way choice.
  stlb_sram_256x128 u_way0 (
    .clk   (core_clk),
    .ce    (l2_read | fill_write),
    .we    (fill_write & fill_way[0]),
    .addr  (l2_set),
    .wdata (fill_word),
    .rdata (way_data[0])
  );

  stlb_sram_256x128 u_way1 (
    .clk   (core_clk),
    .ce    (l2_read | fill_write),
    .we    (fill_write & fill_way[1]),
    .addr  (l2_set),
    .wdata (fill_word),
    .rdata (way_data[1])
  );

  stlb_sram_256x128 u_way2 (
    .clk   (core_clk),
    .ce    (l2_read | fill_write),
    .we    (fill_write & fill_way[2]),
    .addr  (l2_set),
    .wdata (fill_word),
    .rdata (way_data[2])
  );

  stlb_sram_256x128 u_way3 (
    .clk   (core_clk),
    .ce    (l2_read | fill_write),
    .we    (fill_write & fill_way[3]),
    .addr  (l2_set),
    .wdata (fill_word),
    .rdata (way_data[3])
  );

  // L3 registers
  logic         l3_lookup;
  logic         l3_replay;
  logic         l3_inv;
  logic         l3_inv_addr;
  logic         l3_fill;
  logic         l3_poisoned;
  logic [3:0]   l3_entry;
  logic [7:0]   l3_set;
  logic [5:0]   l3_id;
  logic [47:12] l3_page;
  logic [15:0]  l3_vmid;
  logic [11:0]  l3_pcid;
  logic [1:0]   l3_acc;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      l3_lookup <= 1'b0;
      l3_replay <= 1'b0;
      l3_inv <= 1'b0;
      l3_fill <= 1'b0;
    end else begin
      l3_lookup <= slot_lookup | replay_take;
      l3_replay <= replay_take;
      l3_inv <= inv_probe | sweep_step;
      l3_fill <= slot_fill;
    end
  end

  always_ff @(posedge core_clk) begin
    l3_inv_addr <= inv_probe | (sweep_step & sweep_addr);
    l3_poisoned <= fill_poisoned_q;
    l3_entry <= req_id_q[3:0];
    l3_set <= l2_set;
    l3_id <= l2_id;
    l3_page <= l2_page;
    l3_vmid <= l2_vmid;
    l3_pcid <= l2_pcid;
    l3_acc <= l2_acc;
  end

  // compare, valid and PLRU
  stlb_bank_lookup u_lookup (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .fill_write   (fill_write),
    .fill_set     (fill_data_q[9:2]),
    .fill_way     (fill_way),
    .clear_all    (slot_inv_all),
    .l2_set       (l2_valid_set),
    .l3_lookup    (l3_lookup),
    .l3_replay    (l3_replay),
    .l3_inv       (l3_inv),
    .l3_inv_addr  (l3_inv_addr),
    .l3_set       (l3_set),
    .l3_id        (l3_id),
    .l3_page      (l3_page[47:14]),
    .l3_vmid      (l3_vmid),
    .l3_pcid      (l3_pcid),
    .enable       (enable_q),
    .parity_check (parity_q),
    .way_data     (way_data),
    .lres_valid   (lres_valid),
    .lres_id      (lres_id),
    .lres_hit     (lres_hit),
    .lres_replay  (lres_replay),
    .lres_frame   (lres_frame),
    .lres_perm    (lres_perm),
    .event_parity (event_parity)
  );

  // L4 registers
  logic         l4_release;
  logic         l4_inv;
  logic         l4_poisoned;
  logic [3:0]   l4_entry;
  logic [47:12] l4_page;
  logic [15:0]  l4_vmid;
  logic [11:0]  l4_pcid;
  logic [1:0]   l4_acc;
  logic         l4_miss;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      l4_release <= 1'b0;
      l4_inv <= 1'b0;
    end else begin
      l4_release <= l3_fill;
      l4_inv <= l3_inv;
    end
  end

  always_ff @(posedge core_clk) begin
    l4_poisoned <= l3_poisoned;
    l4_entry <= l3_entry;
    l4_page <= l3_page;
    l4_vmid <= l3_vmid;
    l4_pcid <= l3_pcid;
    l4_acc <= l3_acc;
  end

  // A miss that the top answered from its 2 MB array ends here.
  assign l4_miss = lres_valid & !lres_hit & !large_hit_q;

  // miss queue, waiters and parked misses
  logic                  waiter_write;
  logic [3:0]            waiter_entry;
  logic                  park;
  logic                  answer_load;
  logic [3:0]            answer_entry;
  logic                  answer_send;
  logic                  pick_valid;
  logic [5:0]            pick_id;
  logic                  entry_free;
  logic                  answering;

  stlb_bank_miss_queue u_miss_queue (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .miss             (l4_miss),
    .miss_page        (l4_page),
    .miss_vmid        (l4_vmid),
    .miss_pcid        (l4_pcid),
    .miss_acc         (l4_acc),
    .release_valid    (l4_release),
    .release_poisoned (l4_poisoned),
    .release_entry    (l4_entry),
    .release_result   ({l4_vmid[9:0], l4_page}),
    .waiter_write     (waiter_write),
    .waiter_entry     (waiter_entry),
    .park             (park),
    .event_merge      (event_merge),
    .answer_load      (answer_load),
    .answer_entry     (answer_entry),
    .pick_valid       (pick_valid),
    .pick_id          (pick_id),
    .answer_send      (answer_send),
    .ans_credit       (ans_credit_q),
    .ans_valid        (ans_valid),
    .ans_id           (ans_id),
    .ans_fault        (ans_fault),
    .ans_frame        (ans_frame),
    .ans_perm         (ans_perm),
    .ans_size         (ans_size),
    .walk_take        (walk_take_q),
    .walk_valid       (walk_valid),
    .walk_entry       (walk_entry),
    .walk_page        (walk_page),
    .walk_vmid        (walk_vmid),
    .walk_pcid        (walk_pcid),
    .walk_acc         (walk_acc),
    .entry_free       (entry_free),
    .answering        (answering)
  );

  stlb_bank_waiters u_waiters (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .write_valid  (waiter_write),
    .write_id     (lres_id),
    .write_entry  (waiter_entry),
    .answer_load  (answer_load),
    .answer_entry (answer_entry),
    .answer_send  (answer_send),
    .pick_valid   (pick_valid),
    .pick_id      (pick_id)
  );

  stlb_bank_retry u_retry (
    .clk             (core_clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .push            (park),
    .push_id         (lres_id),
    .push_page       (l4_page),
    .push_vmid       (l4_vmid),
    .push_pcid       (l4_pcid),
    .push_acc        (l4_acc),
    .pop             (slot_replay),
    .head_valid      (head_valid),
    .head_id         (head_id),
    .head_page       (head_page),
    .head_vmid       (head_vmid),
    .head_pcid       (head_pcid),
    .head_acc        (head_acc),
    .entry_free      (entry_free),
    .replay_arriving (req_valid & (req_kind == SLOT_REPLAY)),
    .replay_pending  (slot_replay),
    .parked          (parked),
    .retry_room      (retry_room)
  );

  // status
  logic inv_arriving;
  logic fill_in_flight;

  // An invalidation slot raises busy from the cycle after it reaches the
  // edge, before the bank has decoded it, so the top never sees a stale low.
  assign inv_arriving = req_valid & (req_kind[2] ^ req_kind[1]);
  assign fill_in_flight = slot_fill | l3_fill | l4_release;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      busy <= 1'b0;
      event_replay <= 1'b0;
    end else begin
      busy <= inv_arriving | slot_inv | sweep_active | l3_inv | l4_inv | fill_in_flight | answering;
      event_replay <= replay_take;
    end
  end

endmodule
