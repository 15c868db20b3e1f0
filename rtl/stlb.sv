// Jekabpils-STLB top level: four bank partitions, the 2 MB array, the walk
// side, the invalidation unit, the response port and the registers.
// Every top flop takes its synchronous reset from core_rst_q_n, one register
// behind the core reset synchronizer, and each bank gets its own copy one
// register further. The three ready outputs, rsp_valid, walk_req_valid and
// inv_done are gated by the synchronizer output, which falls as soon as
// core_rst_n is asserted.
module stlb
  import stlb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // Lookup, west
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [5:0]   lkp_id,
  input  logic [47:12] lkp_gva,
  input  logic [15:0]  lkp_vmid,
  input  logic [11:0]  lkp_pcid,
  input  logic [1:0]   lkp_acc,

  // Response, west
  output logic         rsp_valid,
  output logic [5:0]   rsp_id,
  output logic         rsp_hit,
  output logic         rsp_fault,
  output logic [39:0]  rsp_frame,
  output logic [3:0]   rsp_perm,
  output logic         rsp_size,

  // Walk, north
  output logic         walk_req_valid,
  input  logic         walk_req_ready,
  output logic [5:0]   walk_req_id,
  output logic [47:12] walk_req_gva,
  output logic [15:0]  walk_req_vmid,
  output logic [11:0]  walk_req_pcid,
  output logic [1:0]   walk_req_acc,
  output logic [2:0]   walk_req_level,
  output logic [39:0]  walk_req_ptr,
  output logic         walk_req_ptr_host,
  input  logic         walk_fill_valid,
  output logic         walk_fill_ready,
  input  logic [5:0]   walk_fill_id,
  input  logic [2:0]   walk_fill_kind,
  input  logic [127:0] walk_fill_data,

  // Invalidation, north
  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [1:0]   inv_kind,
  input  logic [15:0]  inv_vmid,
  input  logic [11:0]  inv_pcid,
  input  logic [51:12] inv_addr,
  output logic         inv_done,

  // APB, south
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Resets
  logic core_rst_sync_n;
  logic core_rst_q_n;
  logic apb_rst_sync_n;
  logic [3:0] bank_rst_n;
  logic banks_ready_q;

  // Slot in L1
  logic [3:0]   slot_bank;
  logic [2:0]   slot_kind;
  logic [5:0]   slot_id;
  logic [47:12] slot_page;
  logic [15:0]  slot_vmid;
  logic [11:0]  slot_pcid;
  logic [1:0]   slot_acc;
  logic [1:0]   slot_fill_kind;
  logic         slot_fill_poisoned;
  logic [127:0] slot_fill_data;
  logic         slot_lookup;
  logic         slot_replay;

  // Banks, one row each
  logic [3:0]         bank_lres_valid;
  logic [3:0][5:0]    bank_lres_id;
  logic [3:0]         bank_lres_hit;
  logic [3:0]         bank_lres_replay;
  logic [3:0][39:0]   bank_lres_frame;
  logic [3:0][3:0]    bank_lres_perm;
  logic [3:0]         bank_ans_valid;
  logic [3:0][5:0]    bank_ans_id;
  logic [3:0]         bank_ans_fault;
  logic [3:0][39:0]   bank_ans_frame;
  logic [3:0][3:0]    bank_ans_perm;
  logic [3:0]         bank_ans_size;
  logic [3:0]         bank_ans_credit;
  logic [3:0]         bank_walk_valid;
  logic [3:0]         bank_walk_take;
  logic [3:0][3:0]    bank_walk_entry;
  logic [3:0][35:0]   bank_walk_page;
  logic [3:0][15:0]   bank_walk_vmid;
  logic [3:0][11:0]   bank_walk_pcid;
  logic [3:0][1:0]    bank_walk_acc;
  logic [3:0]         bank_retry_room;
  logic [3:0]         bank_parked;
  logic [3:0]         bank_busy;
  logic [3:0]         bank_ready;
  logic [3:0]         bank_event_merge;
  logic [3:0]         bank_event_replay;
  logic [3:0]         bank_event_parity;

  // 2 MB array
  logic         large_hit;
  logic [39:9]  large_frame;
  logic [3:0]   large_perm;
  logic         large_busy;
  logic         large_event_parity;

  // Response
  logic         response_valid;
  logic         answer_aged;
  logic         answers_pending;
  logic         pipe_busy;

  // Invalidation
  logic         inv_offer;
  logic         inv_busy;
  logic         inv_request;
  logic         inv_grant;
  logic [1:0]   inv_slot_kind;
  logic [15:0]  inv_slot_vmid;
  logic [11:0]  inv_slot_pcid;
  logic [47:12] inv_slot_page;
  logic         poison_valid;
  logic         poison_all;
  logic [15:0]  poison_vmid;
  logic         sweep_start;
  logic [1:0]   sweep_kind;
  logic [15:0]  sweep_vmid;
  logic [39:0]  sweep_addr;

  // Walk side
  logic         walk_request_valid;
  logic         walk_fill_ready_q;
  logic         final_valid;
  logic         final_grant;
  logic [5:0]   final_id;
  logic [1:0]   final_kind;
  logic [127:0] final_data;
  logic         final_poisoned;
  logic         walk_sweep_done;
  logic         walk_hold;
  logic         walk_event_walk;
  logic         walk_event_dropped;
  logic         walk_event_parity;

  // Registers
  logic         csr_req;
  logic [11:0]  csr_addr;
  logic         csr_write;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         csr_error;
  logic         ctrl_enable;
  logic         ctrl_parity;
  logic         event_lookup;
  logic         event_hit_4k;
  logic         event_hit_2m;
  logic         event_miss;
  logic [2:0]   event_parity;

  // Reset synchronizers
  stlb_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  stlb_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // Reset distribution
  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_sync_n;
    bank_rst_n   <= {4{core_rst_q_n}};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_q_n) begin
      banks_ready_q <= 1'b0;
    end else begin
      banks_ready_q <= &bank_ready;
    end
  end

  // Slot arbiter and slot register
  stlb_slot_arbiter u_slot (
    .clk                (core_clk),
    .rst_n              (core_rst_q_n),
    .rst_sync_n         (core_rst_sync_n),
    .lkp_valid          (lkp_valid),
    .lkp_ready          (lkp_ready),
    .lkp_id             (lkp_id),
    .lkp_gva            (lkp_gva),
    .lkp_vmid           (lkp_vmid),
    .lkp_pcid           (lkp_pcid),
    .lkp_acc            (lkp_acc),
    .banks_ready        (banks_ready_q),
    .bank_retry_room    (bank_retry_room),
    .bank_parked        (bank_parked),
    .answer_aged        (answer_aged),
    .inv_offer          (inv_offer),
    .inv_busy           (inv_busy),
    .inv_request        (inv_request),
    .inv_grant          (inv_grant),
    .inv_kind           (inv_slot_kind),
    .inv_vmid           (inv_slot_vmid),
    .inv_pcid           (inv_slot_pcid),
    .inv_page           (inv_slot_page),
    .final_valid        (final_valid),
    .final_grant        (final_grant),
    .final_id           (final_id),
    .final_kind         (final_kind),
    .final_data         (final_data),
    .final_poisoned     (final_poisoned),
    .slot_bank          (slot_bank),
    .slot_kind          (slot_kind),
    .slot_id            (slot_id),
    .slot_page          (slot_page),
    .slot_vmid          (slot_vmid),
    .slot_pcid          (slot_pcid),
    .slot_acc           (slot_acc),
    .slot_fill_kind     (slot_fill_kind),
    .slot_fill_poisoned (slot_fill_poisoned),
    .slot_fill_data     (slot_fill_data),
    .slot_lookup        (slot_lookup),
    .slot_replay        (slot_replay),
    .event_lookup       (event_lookup)
  );

  // Bank partitions
  stlb_bank u_bank0 (
    .core_clk          (core_clk),
    .rst_n             (bank_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .req_valid         (slot_bank[0]),
    .req_kind          (slot_kind),
    .req_id            (slot_id),
    .req_page          (slot_page),
    .req_vmid          (slot_vmid),
    .req_pcid          (slot_pcid),
    .req_acc           (slot_acc),
    .req_fill_kind     (slot_fill_kind),
    .req_fill_poisoned (slot_fill_poisoned),
    .req_fill_data     (slot_fill_data),
    .large_hit         (large_hit),
    .ctrl_enable       (ctrl_enable),
    .ctrl_parity       (ctrl_parity),
    .lres_valid        (bank_lres_valid[0]),
    .lres_id           (bank_lres_id[0]),
    .lres_hit          (bank_lres_hit[0]),
    .lres_replay       (bank_lres_replay[0]),
    .lres_frame        (bank_lres_frame[0]),
    .lres_perm         (bank_lres_perm[0]),
    .ans_valid         (bank_ans_valid[0]),
    .ans_id            (bank_ans_id[0]),
    .ans_fault         (bank_ans_fault[0]),
    .ans_frame         (bank_ans_frame[0]),
    .ans_perm          (bank_ans_perm[0]),
    .ans_size          (bank_ans_size[0]),
    .ans_credit        (bank_ans_credit[0]),
    .walk_valid        (bank_walk_valid[0]),
    .walk_take         (bank_walk_take[0]),
    .walk_entry        (bank_walk_entry[0]),
    .walk_page         (bank_walk_page[0]),
    .walk_vmid         (bank_walk_vmid[0]),
    .walk_pcid         (bank_walk_pcid[0]),
    .walk_acc          (bank_walk_acc[0]),
    .retry_room        (bank_retry_room[0]),
    .parked            (bank_parked[0]),
    .busy              (bank_busy[0]),
    .ready             (bank_ready[0]),
    .event_merge       (bank_event_merge[0]),
    .event_replay      (bank_event_replay[0]),
    .event_parity      (bank_event_parity[0])
  );

  stlb_bank u_bank1 (
    .core_clk          (core_clk),
    .rst_n             (bank_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .req_valid         (slot_bank[1]),
    .req_kind          (slot_kind),
    .req_id            (slot_id),
    .req_page          (slot_page),
    .req_vmid          (slot_vmid),
    .req_pcid          (slot_pcid),
    .req_acc           (slot_acc),
    .req_fill_kind     (slot_fill_kind),
    .req_fill_poisoned (slot_fill_poisoned),
    .req_fill_data     (slot_fill_data),
    .large_hit         (large_hit),
    .ctrl_enable       (ctrl_enable),
    .ctrl_parity       (ctrl_parity),
    .lres_valid        (bank_lres_valid[1]),
    .lres_id           (bank_lres_id[1]),
    .lres_hit          (bank_lres_hit[1]),
    .lres_replay       (bank_lres_replay[1]),
    .lres_frame        (bank_lres_frame[1]),
    .lres_perm         (bank_lres_perm[1]),
    .ans_valid         (bank_ans_valid[1]),
    .ans_id            (bank_ans_id[1]),
    .ans_fault         (bank_ans_fault[1]),
    .ans_frame         (bank_ans_frame[1]),
    .ans_perm          (bank_ans_perm[1]),
    .ans_size          (bank_ans_size[1]),
    .ans_credit        (bank_ans_credit[1]),
    .walk_valid        (bank_walk_valid[1]),
    .walk_take         (bank_walk_take[1]),
    .walk_entry        (bank_walk_entry[1]),
    .walk_page         (bank_walk_page[1]),
    .walk_vmid         (bank_walk_vmid[1]),
    .walk_pcid         (bank_walk_pcid[1]),
    .walk_acc          (bank_walk_acc[1]),
    .retry_room        (bank_retry_room[1]),
    .parked            (bank_parked[1]),
    .busy              (bank_busy[1]),
    .ready             (bank_ready[1]),
    .event_merge       (bank_event_merge[1]),
    .event_replay      (bank_event_replay[1]),
    .event_parity      (bank_event_parity[1])
  );

  stlb_bank u_bank2 (
    .core_clk          (core_clk),
    .rst_n             (bank_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .req_valid         (slot_bank[2]),
    .req_kind          (slot_kind),
    .req_id            (slot_id),
    .req_page          (slot_page),
    .req_vmid          (slot_vmid),
    .req_pcid          (slot_pcid),
    .req_acc           (slot_acc),
    .req_fill_kind     (slot_fill_kind),
    .req_fill_poisoned (slot_fill_poisoned),
    .req_fill_data     (slot_fill_data),
    .large_hit         (large_hit),
    .ctrl_enable       (ctrl_enable),
    .ctrl_parity       (ctrl_parity),
    .lres_valid        (bank_lres_valid[2]),
    .lres_id           (bank_lres_id[2]),
    .lres_hit          (bank_lres_hit[2]),
    .lres_replay       (bank_lres_replay[2]),
    .lres_frame        (bank_lres_frame[2]),
    .lres_perm         (bank_lres_perm[2]),
    .ans_valid         (bank_ans_valid[2]),
    .ans_id            (bank_ans_id[2]),
    .ans_fault         (bank_ans_fault[2]),
    .ans_frame         (bank_ans_frame[2]),
    .ans_perm          (bank_ans_perm[2]),
    .ans_size          (bank_ans_size[2]),
    .ans_credit        (bank_ans_credit[2]),
    .walk_valid        (bank_walk_valid[2]),
    .walk_take         (bank_walk_take[2]),
    .walk_entry        (bank_walk_entry[2]),
    .walk_page         (bank_walk_page[2]),
    .walk_vmid         (bank_walk_vmid[2]),
    .walk_pcid         (bank_walk_pcid[2]),
    .walk_acc          (bank_walk_acc[2]),
    .retry_room        (bank_retry_room[2]),
    .parked            (bank_parked[2]),
    .busy              (bank_busy[2]),
    .ready             (bank_ready[2]),
    .event_merge       (bank_event_merge[2]),
    .event_replay      (bank_event_replay[2]),
    .event_parity      (bank_event_parity[2])
  );

  stlb_bank u_bank3 (
    .core_clk          (core_clk),
    .rst_n             (bank_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .req_valid         (slot_bank[3]),
    .req_kind          (slot_kind),
    .req_id            (slot_id),
    .req_page          (slot_page),
    .req_vmid          (slot_vmid),
    .req_pcid          (slot_pcid),
    .req_acc           (slot_acc),
    .req_fill_kind     (slot_fill_kind),
    .req_fill_poisoned (slot_fill_poisoned),
    .req_fill_data     (slot_fill_data),
    .large_hit         (large_hit),
    .ctrl_enable       (ctrl_enable),
    .ctrl_parity       (ctrl_parity),
    .lres_valid        (bank_lres_valid[3]),
    .lres_id           (bank_lres_id[3]),
    .lres_hit          (bank_lres_hit[3]),
    .lres_replay       (bank_lres_replay[3]),
    .lres_frame        (bank_lres_frame[3]),
    .lres_perm         (bank_lres_perm[3]),
    .ans_valid         (bank_ans_valid[3]),
    .ans_id            (bank_ans_id[3]),
    .ans_fault         (bank_ans_fault[3]),
    .ans_frame         (bank_ans_frame[3]),
    .ans_perm          (bank_ans_perm[3]),
    .ans_size          (bank_ans_size[3]),
    .ans_credit        (bank_ans_credit[3]),
    .walk_valid        (bank_walk_valid[3]),
    .walk_take         (bank_walk_take[3]),
    .walk_entry        (bank_walk_entry[3]),
    .walk_page         (bank_walk_page[3]),
    .walk_vmid         (bank_walk_vmid[3]),
    .walk_pcid         (bank_walk_pcid[3]),
    .walk_acc          (bank_walk_acc[3]),
    .retry_room        (bank_retry_room[3]),
    .parked            (bank_parked[3]),
    .busy              (bank_busy[3]),
    .ready             (bank_ready[3]),
    .event_merge       (bank_event_merge[3]),
    .event_replay      (bank_event_replay[3]),
    .event_parity      (bank_event_parity[3])
  );

  // Scan chains of the top's own flops are stitched by scan insertion
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[19:16];
  assign scan_out[19:16] = 4'b0000;

  // 2 MB array
  stlb_large_array u_large (
    .clk                (core_clk),
    .rst_n              (core_rst_q_n),
    .ctrl_enable        (ctrl_enable),
    .ctrl_parity        (ctrl_parity),
    .slot_lookup        (slot_lookup),
    .slot_valid         (|slot_bank),
    .slot_kind          (slot_kind),
    .slot_page          (slot_page[47:21]),
    .slot_vmid          (slot_vmid),
    .slot_pcid          (slot_pcid),
    .slot_fill_kind     (slot_fill_kind),
    .slot_fill_poisoned (slot_fill_poisoned),
    .slot_fill_data     (slot_fill_data[109:73]),
    .large_hit          (large_hit),
    .large_frame        (large_frame),
    .large_perm         (large_perm),
    .sweep_busy         (large_busy),
    .event_parity       (large_event_parity)
  );

  // Response port
  stlb_response u_response (
    .clk             (core_clk),
    .rst_n           (core_rst_q_n),
    .slot_lookup     (slot_lookup),
    .slot_replay     (slot_replay),
    .slot_id         (slot_id),
    .slot_offset     (slot_page[20:12]),
    .large_hit       (large_hit),
    .large_frame     (large_frame),
    .large_perm      (large_perm),
    .lres_valid      (bank_lres_valid),
    .lres_id         (bank_lres_id),
    .lres_hit        (bank_lres_hit),
    .lres_replay     (bank_lres_replay),
    .lres_frame      (bank_lres_frame),
    .lres_perm       (bank_lres_perm),
    .ans_valid       (bank_ans_valid),
    .ans_id          (bank_ans_id),
    .ans_fault       (bank_ans_fault),
    .ans_frame       (bank_ans_frame),
    .ans_perm        (bank_ans_perm),
    .ans_size        (bank_ans_size),
    .ans_credit      (bank_ans_credit),
    .rsp_valid       (response_valid),
    .rsp_id          (rsp_id),
    .rsp_hit         (rsp_hit),
    .rsp_fault       (rsp_fault),
    .rsp_frame       (rsp_frame),
    .rsp_perm        (rsp_perm),
    .rsp_size        (rsp_size),
    .answer_aged     (answer_aged),
    .answers_pending (answers_pending),
    .pipe_busy       (pipe_busy),
    .event_hit_4k    (event_hit_4k),
    .event_hit_2m    (event_hit_2m),
    .event_miss      (event_miss)
  );

  assign rsp_valid = response_valid & core_rst_sync_n;

  // Invalidation unit
  stlb_inv_unit u_inv (
    .clk             (core_clk),
    .rst_n           (core_rst_q_n),
    .rst_sync_n      (core_rst_sync_n),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_kind        (inv_kind),
    .inv_vmid        (inv_vmid),
    .inv_pcid        (inv_pcid),
    .inv_addr        (inv_addr),
    .inv_done        (inv_done),
    .banks_ready     (banks_ready_q),
    .walk_hold       (walk_hold),
    .offer           (inv_offer),
    .busy            (inv_busy),
    .slot_request    (inv_request),
    .slot_grant      (inv_grant),
    .slot_kind       (inv_slot_kind),
    .slot_vmid       (inv_slot_vmid),
    .slot_pcid       (inv_slot_pcid),
    .slot_page       (inv_slot_page),
    .poison_valid    (poison_valid),
    .poison_all      (poison_all),
    .poison_vmid     (poison_vmid),
    .sweep_start     (sweep_start),
    .sweep_kind      (sweep_kind),
    .sweep_vmid      (sweep_vmid),
    .sweep_addr      (sweep_addr),
    .walk_sweep_done (walk_sweep_done),
    .bank_busy       (bank_busy),
    .large_busy      (large_busy),
    .pipe_busy       (pipe_busy),
    .answers_pending (answers_pending)
  );

  // Walk side
  stlb_walk_unit u_walk (
    .core_clk          (core_clk),
    .rst_n             (core_rst_q_n),
    .scan_en           (scan_en),
    .ctrl_parity       (ctrl_parity),
    .fill_allow        (banks_ready_q & ~inv_busy),
    .bank_walk_valid   (bank_walk_valid),
    .bank_walk_entry   (bank_walk_entry),
    .bank_walk_page    (bank_walk_page),
    .bank_walk_vmid    (bank_walk_vmid),
    .bank_walk_pcid    (bank_walk_pcid),
    .bank_walk_acc     (bank_walk_acc),
    .bank_walk_take    (bank_walk_take),
    .walk_req_valid    (walk_request_valid),
    .walk_req_ready    (walk_req_ready),
    .walk_req_id       (walk_req_id),
    .walk_req_gva      (walk_req_gva),
    .walk_req_vmid     (walk_req_vmid),
    .walk_req_pcid     (walk_req_pcid),
    .walk_req_acc      (walk_req_acc),
    .walk_req_level    (walk_req_level),
    .walk_req_ptr      (walk_req_ptr),
    .walk_req_ptr_host (walk_req_ptr_host),
    .walk_fill_valid   (walk_fill_valid),
    .walk_fill_id      (walk_fill_id),
    .walk_fill_kind    (walk_fill_kind),
    .walk_fill_data    (walk_fill_data),
    .walk_fill_ready_q (walk_fill_ready_q),
    .final_valid       (final_valid),
    .final_grant       (final_grant),
    .final_id          (final_id),
    .final_kind        (final_kind),
    .final_data        (final_data),
    .final_poisoned    (final_poisoned),
    .poison_valid      (poison_valid),
    .poison_all        (poison_all),
    .poison_vmid       (poison_vmid),
    .inv_active        (inv_busy),
    .inv_sweep_start   (sweep_start),
    .inv_sweep_kind    (sweep_kind),
    .inv_sweep_vmid    (sweep_vmid),
    .inv_sweep_addr    (sweep_addr),
    .inv_sweep_done    (walk_sweep_done),
    .inv_hold          (walk_hold),
    .event_walk        (walk_event_walk),
    .event_dropped     (walk_event_dropped),
    .event_parity      (walk_event_parity)
  );

  assign walk_req_valid  = walk_request_valid & core_rst_sync_n;
  assign walk_fill_ready = walk_fill_ready_q & core_rst_sync_n;

  // APB slave and registers
  stlb_apb_slave u_apb (
    .apb_clk     (apb_clk),
    .rst_n       (apb_rst_sync_n),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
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

  // Parity events of the four banks, the 2 MB array and the walk side
  always_comb begin
    event_parity = 3'd0;
    for (int b = 0; b < 4; b++) begin
      event_parity = event_parity + {2'd0, bank_event_parity[b]};
    end
    event_parity = event_parity + {2'd0, large_event_parity} + {2'd0, walk_event_parity};
  end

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
    .status_inv_busy (inv_busy),
    .event_lookup    (event_lookup),
    .event_hit_4k    (event_hit_4k),
    .event_hit_2m    (event_hit_2m),
    .event_miss      (event_miss),
    .event_merge     (|bank_event_merge),
    .event_replay    (|bank_event_replay),
    .event_walk      (walk_event_walk),
    .event_dropped   (walk_event_dropped),
    .event_parity    (event_parity)
  );

endmodule
