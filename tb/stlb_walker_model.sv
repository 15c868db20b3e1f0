`timescale 1ns/1ps
// Page walker with nested page tables whose versions the test can change
module stlb_walker_model
  import stlb_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input longint cycle,

  input logic walk_req_valid,
  output logic walk_req_ready,
  input logic [5:0] walk_req_id,
  input logic [47:12] walk_req_gva,
  input logic [15:0] walk_req_vmid,
  input logic [11:0] walk_req_pcid,
  input logic [1:0] walk_req_acc,
  input logic [2:0] walk_req_level,
  input logic [39:0] walk_req_ptr,
  input logic walk_req_ptr_host,

  output logic walk_fill_valid,
  input logic walk_fill_ready,
  output logic [5:0] walk_fill_id,
  output logic [2:0] walk_fill_kind,
  output logic [127:0] walk_fill_data
);

  // Page modes of a guest large page: guest size and host size
  localparam byte MODE_4K = 0;
  localparam byte MODE_G2M_H2M = 1;
  localparam byte MODE_G2M_H4K = 2;
  localparam byte MODE_G1G_H2M = 3;
  localparam byte MODE_G1G_H4K = 4;

  // Knobs
  int latency_min;
  int latency_max;
  int req_ready_pct;
  int partial_pct;
  int stage2_pct;
  bit hold;
  int beat_gap;
  byte default_mode;
  longint rng;

  // Page tables
  byte mode_2m [bit [54:0]];
  byte mode_1g [bit [45:0]];
  int version_page [bit [63:0]];
  int version_2m [bit [54:0]];
  int version_1g [bit [45:0]];
  int version_vmid [bit [15:0]];
  int version_table [bit [15:0]];
  int version_stage2 [bit [15:0]];
  bit host_large [bit [46:0]];
  logic [39:0] table_region [bit [15:0]];
  logic [2:0] fault_mask [bit [63:0]];
  logic [39:0] table_frame [bit [57:0]];
  logic [3:1] beat_levels;
  bit pointer_stage2;

  // Beats still to send
  walker_beat_t queue [$];
  bit offering;
  longint next_offer;
  longint walks_taken;
  longint beats_sent;
  int fill_run;
  int longest_fill_run;

  initial begin
    latency_min = 20;
    latency_max = 60;
    req_ready_pct = 100;
    partial_pct = 50;
    stage2_pct = 50;
    hold = 1'b0;
    beat_gap = 0;
    next_offer = 0;
    beat_levels = 3'b111;
    pointer_stage2 = 1'b0;
    default_mode = MODE_4K;
    rng = 64'h1234_5678_9ABC_DEF1;
    offering = 1'b0;
    walks_taken = 0;
    beats_sent = 0;
    fill_run = 0;
    longest_fill_run = 0;
    walk_req_ready = 1'b0;
    walk_fill_valid = 1'b0;
    walk_fill_id = '0;
    walk_fill_kind = '0;
    walk_fill_data = '0;
  end

  function automatic int unsigned random(int unsigned range);
    rng = mix64(rng);
    return int'(rng[31:0] % range);
  endfunction

  function automatic void seed(longint value);
    rng = mix64(value ^ 64'h5A5A_0F0F_3C3C_9696);
  endfunction

  // Version of the mapping of one page
  function automatic int version_of(logic [15:0] vmid, logic [11:0] pcid, logic [47:12] gva);
    int v;
    v = 0;
    if (version_page.exists({vmid, pcid, gva}))
      v += version_page[{vmid, pcid, gva}];
    if (version_2m.exists({vmid, pcid, gva[47:21]}))
      v += version_2m[{vmid, pcid, gva[47:21]}];
    if (version_1g.exists({vmid, pcid, gva[47:30]}))
      v += version_1g[{vmid, pcid, gva[47:30]}];
    if (version_vmid.exists(vmid))
      v += version_vmid[vmid];
    return v;
  endfunction

  function automatic byte mode_of(logic [15:0] vmid, logic [11:0] pcid, logic [47:12] gva);
    if (mode_1g.exists({vmid, pcid, gva[47:30]}))
      return mode_1g[{vmid, pcid, gva[47:30]}];
    if (mode_2m.exists({vmid, pcid, gva[47:21]}))
      return mode_2m[{vmid, pcid, gva[47:21]}];
    return default_mode;
  endfunction

  // Guest physical frame of the guest table at a level
  function automatic logic [39:0] table_gpa(logic [15:0] vmid, logic [11:0] pcid, logic [47:12] gva, logic [2:0] level);
    logic [63:0] h;
    int v;
    if (table_frame.exists({vmid, pcid, level, gva[47:21] & pw_mask(level)}))
      return table_frame[{vmid, pcid, level, gva[47:21] & pw_mask(level)}];
    v = version_table.exists(vmid) ? version_table[vmid] : 0;
    h = hash4({vmid, pcid, 36'h0}, {37'h0, gva[47:21] & pw_mask(level)}, {61'h0, level}, v);
    if (table_region.exists(vmid))
      return {table_region[vmid][39:9], h[8:0]};
    return {4'h1, h[35:0]};
  endfunction

  // Host frame of a guest physical page, and the host page size
  function automatic logic [39:0] host_of(logic [15:0] vmid, logic [39:0] gpa, output logic [1:0] hsize);
    logic [63:0] h;
    int v;
    v = version_stage2.exists(vmid) ? version_stage2[vmid] : 0;
    if (host_large.exists({vmid, gpa[39:9]})) begin
      h = hash4(64'h52, {48'h0, vmid}, {33'h0, gpa[39:9]}, v);
      hsize = 2'd1;
      return {4'h2, h[26:0], gpa[8:0]};
    end
    h = hash4(64'h53, {48'h0, vmid}, {24'h0, gpa}, v);
    hsize = 2'd0;
    return {4'h3, h[35:0]};
  endfunction

  // Final beat of a walk
  function automatic void final_beat(logic [15:0] vmid, logic [11:0] pcid, logic [47:12] gva, logic [1:0] acc,
                                     output logic [2:0] kind, output logic [127:0] data);
    logic [63:0] h;
    logic [3:0] perm;
    logic [39:0] frame;
    byte mode;
    int v;
    if (fault_mask.exists({vmid, pcid, gva}) && fault_mask[{vmid, pcid, gva}][norm_acc(acc)]) begin
      kind = BEAT_FAULT;
      data = make_final(gva, vmid, pcid, '0, '0, 2'd0);
      return;
    end
    mode = mode_of(vmid, pcid, gva);
    v = version_of(vmid, pcid, gva);
    case (mode)
      MODE_G2M_H2M, MODE_G1G_H2M: begin
        h = hash4(64'h21, {vmid, pcid, 36'h0}, {37'h0, gva[47:21]}, v);
        frame = {4'h5, h[26:0], h[40:32]};
        perm = h[47:44] | 4'b0001;
        kind = BEAT_FINAL_2M;
        data = make_final(gva, vmid, pcid, frame, perm, (mode == MODE_G2M_H2M) ? 2'd1 : 2'd2);
      end
      default: begin
        h = hash4(64'h4, {vmid, pcid, 36'h0}, {28'h0, gva}, v);
        frame = {4'h6, h[35:0]};
        perm = h[47:44] | 4'b0001;
        kind = BEAT_FINAL_4K;
        data = make_final(gva, vmid, pcid, frame, perm,
                          (mode == MODE_G2M_H4K) ? 2'd1 : (mode == MODE_G1G_H4K) ? 2'd2 : 2'd0);
      end
    endcase
  endfunction

  // Beats of one walk, read from the tables as the request is taken
  function automatic void start_walk();
    walker_beat_t b;
    longint due;
    logic [2:0] kind;
    logic [127:0] data;
    logic [39:0] gpa;
    logic [39:0] host;
    logic [1:0] hsize;
    int top;
    due = cycle + latency_min + random(latency_max - latency_min + 1);
    top = (walk_req_level >= 3'd1 && walk_req_level <= 3'd3) ? walk_req_level : 4;

    // A walk from a guest physical pointer translates it first
    if (pointer_stage2 && top < 4 && !walk_req_ptr_host && random(100) < stage2_pct) begin
      host = host_of(walk_req_vmid, walk_req_ptr, hsize);
      b.id = walk_req_id;
      b.kind = BEAT_STAGE2;
      b.data = make_s2(walk_req_ptr, walk_req_vmid, host, 4'b0011, hsize);
      b.ready_at = due - 2 * top;
      queue.push_back(b);
    end

    for (int level = top - 1; level >= 1; level--) begin
      if (!beat_levels[level])
        continue;
      gpa = table_gpa(walk_req_vmid, walk_req_pcid, walk_req_gva, 3'(level));
      if (random(100) < stage2_pct) begin
        host = host_of(walk_req_vmid, gpa, hsize);
        b.id = walk_req_id;
        b.kind = BEAT_STAGE2;
        b.data = make_s2(gpa, walk_req_vmid, host, 4'b0011, hsize);
        b.ready_at = due - 2 * level;
        queue.push_back(b);
      end
      if (random(100) < partial_pct) begin
        b.id = walk_req_id;
        b.kind = BEAT_PARTIAL;
        b.data = make_pw(walk_req_gva[47:21], 3'(level), walk_req_vmid, walk_req_pcid, gpa);
        b.ready_at = due - 2 * level + 1;
        queue.push_back(b);
      end
    end
    final_beat(walk_req_vmid, walk_req_pcid, walk_req_gva, walk_req_acc, kind, data);
    b.id = walk_req_id;
    b.kind = kind;
    b.data = data;
    b.ready_at = due;
    queue.push_back(b);
    walks_taken++;
  endfunction

  // A beat offered ahead of all others, for IDs that are not outstanding
  function automatic void inject(logic [5:0] id, logic [2:0] kind, logic [127:0] data);
    walker_beat_t b;
    b.id = id;
    b.kind = kind;
    b.data = data;
    b.ready_at = 0;
    queue.push_front(b);
  endfunction

  // A beat offered from a given cycle on, behind all others
  function automatic void append(logic [5:0] id, logic [2:0] kind, logic [127:0] data, longint at);
    walker_beat_t b;
    b.id = id;
    b.kind = kind;
    b.data = data;
    b.ready_at = at;
    queue.push_back(b);
  endfunction

  // Beats queued so far go out on consecutive cycles from a given one
  function automatic void schedule(longint first);
    foreach (queue[i])
      queue[i].ready_at = first + i;
  endfunction

  function automatic int beats_queued();
    return queue.size() + int'(offering);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      offering = 1'b0;
    end else begin
      if (walk_fill_valid && walk_fill_ready) begin
        offering = 1'b0;
        beats_sent++;
        next_offer = cycle + beat_gap;
      end
      fill_run = walk_fill_valid ? fill_run + 1 : 0;
      if (fill_run > longest_fill_run)
        longest_fill_run = fill_run;
      if (walk_req_valid && walk_req_ready)
        start_walk();
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      queue.delete();
      offering = 1'b0;
      walk_req_ready = 1'b0;
    end else begin
      walk_req_ready = random(100) < req_ready_pct;
      if (!offering && !hold && cycle >= next_offer)
        foreach (queue[i])
          if (queue[i].ready_at <= cycle) begin
            walk_fill_id = queue[i].id;
            walk_fill_kind = queue[i].kind;
            walk_fill_data = queue[i].data;
            offering = 1'b1;
            queue.delete(i);
            break;
          end
    end
    walk_fill_valid = offering;
  end

endmodule
