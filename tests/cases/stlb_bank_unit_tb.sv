// Directed unit testbench of the bank partition alone
`timescale 1ns / 1ps

module stlb_bank_unit_tb;

  localparam int ENTRIES = stlb_pkg::MQ_ENTRIES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [2:0]   req_kind = '0;
  logic [5:0]   req_id = '0;
  logic [47:12] req_page = '0;
  logic [15:0]  req_vmid = '0;
  logic [11:0]  req_pcid = '0;
  logic [1:0]   req_acc = '0;
  logic [1:0]   req_fill_kind = '0;
  logic         req_fill_poisoned = 1'b0;
  logic [127:0] req_fill_data = '0;
  logic         large_hit = 1'b0;
  logic         ctrl_enable = 1'b1;
  logic         ctrl_parity = 1'b1;
  logic         ans_credit = 1'b0;
  logic         walk_take = 1'b0;

  logic         lres_valid;
  logic [5:0]   lres_id;
  logic         lres_hit;
  logic         lres_replay;
  logic [39:0]  lres_frame;
  logic [3:0]   lres_perm;
  logic         ans_valid;
  logic [5:0]   ans_id;
  logic         ans_fault;
  logic [39:0]  ans_frame;
  logic [3:0]   ans_perm;
  logic         ans_size;
  logic         walk_valid;
  logic [3:0]   walk_entry;
  logic [47:12] walk_page;
  logic [15:0]  walk_vmid;
  logic [11:0]  walk_pcid;
  logic [1:0]   walk_acc;
  logic         retry_room;
  logic         parked;
  logic         busy;
  logic         ready;
  logic         event_merge;
  logic         event_replay;
  logic         event_parity;
  logic [3:0]   scan_out;

  stlb_bank dut (
    .core_clk          (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (4'b0000),
    .scan_out          (scan_out),
    .req_valid         (req_valid),
    .req_kind          (req_kind),
    .req_id            (req_id),
    .req_page          (req_page),
    .req_vmid          (req_vmid),
    .req_pcid          (req_pcid),
    .req_acc           (req_acc),
    .req_fill_kind     (req_fill_kind),
    .req_fill_poisoned (req_fill_poisoned),
    .req_fill_data     (req_fill_data),
    .large_hit         (large_hit),
    .ctrl_enable       (ctrl_enable),
    .ctrl_parity       (ctrl_parity),
    .lres_valid        (lres_valid),
    .lres_id           (lres_id),
    .lres_hit          (lres_hit),
    .lres_replay       (lres_replay),
    .lres_frame        (lres_frame),
    .lres_perm         (lres_perm),
    .ans_valid         (ans_valid),
    .ans_id            (ans_id),
    .ans_fault         (ans_fault),
    .ans_frame         (ans_frame),
    .ans_perm          (ans_perm),
    .ans_size          (ans_size),
    .ans_credit        (ans_credit),
    .walk_valid        (walk_valid),
    .walk_take         (walk_take),
    .walk_entry        (walk_entry),
    .walk_page         (walk_page),
    .walk_vmid         (walk_vmid),
    .walk_pcid         (walk_pcid),
    .walk_acc          (walk_acc),
    .retry_room        (retry_room),
    .parked            (parked),
    .busy              (busy),
    .ready             (ready),
    .event_merge       (event_merge),
    .event_replay      (event_replay),
    .event_parity      (event_parity)
  );

  always #5 clk = ~clk;

  // bookkeeping
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  typedef struct {
    int          cycle;
    logic [5:0]  id;
    logic        hit;
    logic        replay;
    logic [39:0] frame;
    logic [3:0]  perm;
  } lres_t;

  typedef struct {
    int          cycle;
    logic [5:0]  id;
    logic        fault;
    logic [39:0] frame;
    logic [3:0]  perm;
    logic        size;
  } ans_t;

  typedef struct {
    int           cycle;
    logic [3:0]   entry;
    logic [47:12] page;
    logic [15:0]  vmid;
    logic [11:0]  pcid;
    logic [1:0]   acc;
  } walk_t;

  lres_t lres_log[$];
  ans_t  ans_log[$];
  walk_t walk_log[$];
  int    merges = 0;
  int    replays = 0;
  int    parity_events = 0;
  int    credit_hold = 0;
  int    credit_owed = 0;
  bit    large_at[int];
  int    slot_cycle = 0;
  walk_t open_walk[int];

  // monitors and the top's side of credits and walk takes
  bit walk_seen_low = 1'b1;
  int credit_due[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (lres_valid)
      lres_log.push_back('{cycle, lres_id, lres_hit, lres_replay, lres_frame, lres_perm});
    if (ans_valid) begin
      ans_log.push_back('{cycle, ans_id, ans_fault, ans_frame, ans_perm, ans_size});
      credit_due.push_back(cycle + 3);
    end
    if (event_merge)
      merges++;
    if (event_replay)
      replays++;
    if (event_parity)
      parity_events++;

    ans_credit = 1'b0;
    if (credit_hold == 0 && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      ans_credit = 1'b1;
    end

    walk_take = 1'b0;
    if (!walk_valid)
      walk_seen_low = 1'b1;
    else if (walk_seen_low) begin
      walk_log.push_back('{cycle, walk_entry, walk_page, walk_vmid, walk_pcid, walk_acc});
      open_walk[int'(walk_entry)] = walk_log[$];
      walk_take = 1'b1;
      walk_seen_low = 1'b0;
    end

    large_hit = large_at.exists(cycle);
  end

  // slot drivers, one cycle each
  task automatic idle(input int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      req_valid = 1'b0;
      #1;
    end
  endtask

  task automatic slot(input logic [2:0] kind, input logic [5:0] id, input logic [47:12] page,
                      input logic [15:0] vmid, input logic [11:0] pcid, input logic [1:0] acc,
                      input bit large_result = 1'b0);
    @(negedge clk);
    req_valid = 1'b1;
    req_kind = kind;
    req_id = id;
    req_page = page;
    req_vmid = vmid;
    req_pcid = pcid;
    req_acc = acc;
    slot_cycle = cycle;
    if (large_result)
      large_at[cycle + 2] = 1'b1;
    #1;
  endtask

  task automatic lookup(input logic [5:0] id, input logic [47:12] page, input logic [15:0] vmid,
                        input logic [11:0] pcid, input logic [1:0] acc = 2'd0, input bit large_result = 1'b0);
    slot(3'd0, id, page, vmid, pcid, acc, large_result);
  endtask

  task automatic fill(input logic [3:0] entry, input logic [1:0] kind, input logic [47:12] page,
                      input logic [15:0] vmid, input logic [11:0] pcid, input logic [39:0] frame,
                      input logic [3:0] perm, input logic [1:0] guest_size = 2'd0, input bit poisoned = 1'b0);
    slot(3'd1, {2'b00, entry}, page, vmid, pcid, 2'd0);
    req_fill_kind = kind;
    req_fill_poisoned = poisoned;
    req_fill_data = '0;
    req_fill_data[35:0] = page;
    req_fill_data[51:36] = vmid;
    req_fill_data[63:52] = pcid;
    req_fill_data[103:64] = frame;
    req_fill_data[107:104] = perm;
    req_fill_data[109:108] = guest_size;
    if (!poisoned)
      open_walk.delete(int'(entry));
  endtask

  task automatic invalidate(input logic [2:0] kind, input logic [47:12] page, input logic [15:0] vmid,
                            input logic [11:0] pcid);
    slot(kind, 6'd0, page, vmid, pcid, 2'd0);
  endtask

  task automatic replay();
    slot(3'd6, 6'd0, '0, '0, '0, 2'd0);
  endtask

  // result lookups
  function automatic int find_lres(input logic [5:0] id, input int after);
    foreach (lres_log[i])
      if (lres_log[i].id == id && lres_log[i].cycle > after)
        return i;
    return -1;
  endfunction

  function automatic int find_ans(input logic [5:0] id, input int after);
    foreach (ans_log[i])
      if (ans_log[i].id == id && ans_log[i].cycle > after)
        return i;
    return -1;
  endfunction

  function automatic int count_ans(input logic [5:0] id, input int after);
    int n = 0;
    foreach (ans_log[i])
      if (ans_log[i].id == id && ans_log[i].cycle > after)
        n++;
    return n;
  endfunction

  function automatic int walks_after(input int after);
    int n = 0;
    foreach (walk_log[i])
      if (walk_log[i].cycle > after)
        n++;
    return n;
  endfunction

  function automatic int last_walk_entry();
    return int'(walk_log[walk_log.size() - 1].entry);
  endfunction

  // a page of bank 0 (gva[13:12] = 0) in a given set with a given tag
  function automatic logic [47:12] page_of(input int set, input int tag);
    logic [47:12] page;
    page = '0;
    page[21:14] = 8'(set);
    page[47:22] = 26'(tag);
    return page;
  endfunction

  // miss, walk, fill and answer of one page
  task automatic install(input logic [5:0] id, input logic [47:12] page, input logic [15:0] vmid,
                         input logic [11:0] pcid, input logic [39:0] frame, input logic [1:0] guest_size = 2'd0);
    int start;
    int entry;
    start = cycle;
    lookup(id, page, vmid, pcid);
    idle(8);
    check(walks_after(start) == 1, $sformatf("install: one walk for id %0d", id));
    entry = last_walk_entry();
    fill(4'(entry), 2'd0, page, vmid, pcid, frame, 4'b0111, guest_size);
    idle(10);
    check(find_ans(id, start) >= 0, $sformatf("install: answer for id %0d", id));
  endtask

  task automatic expect_hit(input logic [5:0] id, input logic [47:12] page, input logic [15:0] vmid,
                            input logic [11:0] pcid, input logic [39:0] frame, input string what);
    int start;
    int at;
    start = cycle;
    lookup(id, page, vmid, pcid);
    idle(5);
    at = find_lres(id, start);
    check(at >= 0 && lres_log[at].hit && lres_log[at].frame == frame, {what, ": hit with its frame"});
    if (at >= 0)
      check(lres_log[at].cycle == slot_cycle + 3, $sformatf("%s: result three cycles after the slot (%0d)", what, lres_log[at].cycle - slot_cycle));
  endtask

  task automatic expect_miss(input logic [5:0] id, input logic [47:12] page, input logic [15:0] vmid,
                             input logic [11:0] pcid, input string what, input bit large_result = 1'b0);
    int start;
    int at;
    start = cycle;
    lookup(id, page, vmid, pcid, 2'd0, large_result);
    idle(5);
    at = find_lres(id, start);
    check(at >= 0 && !lres_log[at].hit, {what, ": miss"});
  endtask

  // end every open walk with a fault, so that its entry frees
  task automatic finish_all();
    int entries[$];
    foreach (open_walk[e])
      entries.push_back(e);
    foreach (entries[i])
      fill(4'(entries[i]), 2'd2, open_walk[entries[i]].page, open_walk[entries[i]].vmid, open_walk[entries[i]].pcid, '0, '0);
    idle(40);
  endtask

  int start;
  int at;
  int first_entry;
  int second;
  int busy_rise;
  int busy_fall;
  logic [47:12] large_page;

  task automatic time_sweep(input string what);
    busy_rise = -1;
    busy_fall = -1;
    for (int i = 0; i < 300; i++) begin
      idle(1);
      if (busy && busy_rise < 0)
        busy_rise = cycle;
      if (!busy && busy_rise >= 0 && busy_fall < 0)
        busy_fall = cycle;
    end
    check(busy_rise == slot_cycle + 1, {what, ": busy from the cycle after the slot reaches the edge"});
    check(busy_fall > 0 && busy_fall - slot_cycle <= 270, $sformatf("%s: done in %0d cycles", what, busy_fall - slot_cycle));
    $display("%s: busy low %0d cycles after the slot", what, busy_fall - slot_cycle);
  endtask

  initial begin
    // reset
    repeat (4) @(negedge clk);
    check(!ready, "ready low in reset");
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(ready, "ready high after reset");
    check(retry_room && !parked && !busy && !walk_valid && !ans_valid, "status after reset");

    // miss, walk, fill, then hit
    start = cycle;
    lookup(6'd1, page_of(3, 100), 16'd7, 12'd5, 2'd1);
    idle(1);
    check(lres_valid == 1'b0, "no result before L3");
    idle(6);
    at = find_lres(6'd1, start);
    check(at >= 0 && !lres_log[at].hit && !lres_log[at].replay, "first lookup misses");
    check(walks_after(start) == 1, "one walk request");
    check(walk_log[$].page == page_of(3, 100) && walk_log[$].vmid == 16'd7 && walk_log[$].pcid == 12'd5 && walk_log[$].acc == 2'd1, "walk request fields");
    first_entry = last_walk_entry();
    check(first_entry == 0, "first walk uses entry 0");
    idle(3);
    check(!walk_valid, "walk offer dropped after take");
    start = cycle;
    fill(4'(first_entry), 2'd0, page_of(3, 100), 16'd7, 12'd5, 40'h12345_6789a, 4'b1011);
    lookup(6'd2, page_of(3, 100), 16'd7, 12'd5);
    idle(10);
    at = find_ans(6'd1, start);
    check(at >= 0 && !ans_log[at].fault && ans_log[at].frame == 40'h12345_6789a && ans_log[at].perm == 4'b1011 && !ans_log[at].size, "fill answers the waiter");
    at = find_lres(6'd2, start);
    check(at >= 0 && lres_log[at].hit && lres_log[at].frame == 40'h12345_6789a && lres_log[at].perm == 4'b1011, "lookup in the slot after the fill hits");
    expect_hit(6'd3, page_of(3, 100), 16'd7, 12'd5, 40'h12345_6789a, "later lookup");
    expect_miss(6'd4, page_of(3, 100), 16'd8, 12'd5, "other VMID");
    expect_miss(6'd5, page_of(3, 100), 16'd7, 12'd6, "other PCID");
    idle(6);
    finish_all();

    // two misses one cycle apart make one walk
    start = cycle;
    merges = 0;
    lookup(6'd10, page_of(9, 200), 16'd7, 12'd5);
    lookup(6'd11, page_of(9, 200), 16'd7, 12'd5);
    lookup(6'd12, page_of(9, 200), 16'd7, 12'd5, 2'd2);
    idle(10);
    check(walks_after(start) == 2, "two misses in a row share a walk, other access type walks");
    check(merges == 1, "one merge event");
    first_entry = int'(walk_log[walk_log.size() - 2].entry);
    second = last_walk_entry();
    start = cycle;
    fill(4'(first_entry), 2'd0, page_of(9, 200), 16'd7, 12'd5, 40'h00000_00abc, 4'b0001);
    idle(12);
    check(find_ans(6'd10, start) >= 0 && find_ans(6'd11, start) >= 0, "both merged lookups answered");
    check(find_ans(6'd12, start) < 0, "other access type not answered by this walk");
    fill(4'(second), 2'd2, page_of(9, 200), 16'd7, 12'd5, '0, '0);
    idle(12);
    at = find_ans(6'd12, start);
    check(at >= 0 && ans_log[at].fault && ans_log[at].frame == '0 && ans_log[at].perm == '0 && !ans_log[at].size, "fault answer fields");

    // a miss one slot ahead of its fill is answered by it
    lookup(6'd13, page_of(17, 300), 16'd7, 12'd5);
    idle(8);
    first_entry = last_walk_entry();
    start = cycle;
    lookup(6'd14, page_of(17, 300), 16'd7, 12'd5);
    fill(4'(first_entry), 2'd0, page_of(17, 300), 16'd7, 12'd5, 40'h11111_22222, 4'b0011);
    lookup(6'd15, page_of(17, 300), 16'd7, 12'd5);
    idle(12);
    check(walks_after(start) == 0, "no walk for the miss ahead of the fill");
    at = find_lres(6'd14, start);
    check(at >= 0 && !lres_log[at].hit, "lookup ahead of the fill misses");
    check(find_ans(6'd13, start) >= 0 && find_ans(6'd14, start) >= 0, "fill answers the lookup one slot ahead");
    at = find_lres(6'd15, start);
    check(at >= 0 && lres_log[at].hit, "lookup after the fill hits");

    // a fault writes nothing
    expect_miss(6'd16, page_of(20, 400), 16'd7, 12'd5, "fault page");
    idle(4);
    first_entry = last_walk_entry();
    start = cycle;
    fill(4'(first_entry), 2'd2, page_of(20, 400), 16'd7, 12'd5, 40'hfffff_fffff, 4'b1111);
    idle(10);
    at = find_ans(6'd16, start);
    check(at >= 0 && ans_log[at].fault && ans_log[at].frame == '0, "fault answered");
    expect_miss(6'd17, page_of(20, 400), 16'd7, 12'd5, "after a fault");
    idle(6);
    finish_all();

    // a 2 MB final beat answers with the page's frame and writes nothing
    large_page = page_of(21, 500) | 36'h0_0000_0015;
    expect_miss(6'd18, large_page, 16'd7, 12'd5, "2 MB page");
    idle(4);
    first_entry = last_walk_entry();
    start = cycle;
    fill(4'(first_entry), 2'd1, large_page, 16'd7, 12'd5, 40'habcde_f01ff, 4'b0101, 2'd1);
    idle(10);
    at = find_ans(6'd18, start);
    check(at >= 0 && ans_log[at].size && !ans_log[at].fault && ans_log[at].frame == {31'(40'habcde_f01ff >> 9), large_page[20:12]} && ans_log[at].perm == 4'b0101, "2 MB answer");
    expect_miss(6'd19, large_page, 16'd7, 12'd5, "2 MB page in the bank", 1'b1);
    idle(10);
    check(walks_after(start) == 0, "a miss with a 2 MB hit makes no walk");
    check(!dut.large_flag, "a 2 MB beat leaves the large-page flag alone");

    // a poisoned final beat is walked again under the same entry
    lookup(6'd20, page_of(30, 600), 16'd9, 12'd1);
    idle(8);
    first_entry = last_walk_entry();
    start = cycle;
    fill(4'(first_entry), 2'd0, page_of(30, 600), 16'd9, 12'd1, 40'h0dead, 4'b0001, 2'd0, 1'b1);
    lookup(6'd21, page_of(30, 600), 16'd9, 12'd1);
    idle(12);
    check(find_ans(6'd20, start) < 0, "poisoned beat answers nobody");
    at = find_lres(6'd21, start);
    check(at >= 0 && !lres_log[at].hit, "poisoned beat writes nothing");
    check(walks_after(start) == 1 && last_walk_entry() == first_entry, "poisoned walk offered again on the same entry");
    check(walk_log[$].page == page_of(30, 600) && walk_log[$].vmid == 16'd9, "reissued walk fields");
    start = cycle;
    fill(4'(first_entry), 2'd0, page_of(30, 600), 16'd9, 12'd1, 40'h0beef, 4'b0001);
    idle(12);
    at = find_ans(6'd20, start);
    check(at >= 0 && ans_log[at].frame == 40'h0beef, "first waiter answered from the reissued walk");
    at = find_ans(6'd21, start);
    check(at >= 0 && ans_log[at].frame == 40'h0beef, "merged waiter answered from the reissued walk");

    // answers wait for credits
    credit_hold = 1;
    lookup(6'd22, page_of(40, 700), 16'd9, 12'd1);
    lookup(6'd23, page_of(40, 700), 16'd9, 12'd1);
    lookup(6'd24, page_of(40, 700), 16'd9, 12'd1);
    idle(8);
    first_entry = last_walk_entry();
    start = cycle;
    fill(4'(first_entry), 2'd0, page_of(40, 700), 16'd9, 12'd1, 40'h0cafe, 4'b0001);
    idle(20);
    check(count_ans(6'd22, start) + count_ans(6'd23, start) + count_ans(6'd24, start) == 2, "two answers on two credits");
    check(busy, "busy while answers are owed");
    credit_hold = 0;
    idle(20);
    check(count_ans(6'd22, start) == 1 && count_ans(6'd23, start) == 1 && count_ans(6'd24, start) == 1, "third answer after a credit returns");
    check(!busy, "busy drops when every answer is taken");

    // two entries released back to back answer each of their waiters once
    lookup(6'd1, page_of(41, 710), 16'd9, 12'd1);
    lookup(6'd2, page_of(41, 710), 16'd9, 12'd1);
    lookup(6'd3, page_of(42, 711), 16'd9, 12'd1);
    lookup(6'd4, page_of(42, 711), 16'd9, 12'd1);
    lookup(6'd5, page_of(41, 710), 16'd9, 12'd1);
    idle(12);
    first_entry = int'(walk_log[walk_log.size() - 2].entry);
    second = last_walk_entry();
    start = cycle;
    fill(4'(second), 2'd0, page_of(42, 711), 16'd9, 12'd1, 40'h00042_00711, 4'b0001);
    fill(4'(first_entry), 2'd0, page_of(41, 710), 16'd9, 12'd1, 40'h00041_00710, 4'b0001);
    idle(30);
    for (int i = 1; i <= 5; i++) begin
      at = find_ans(6'(i), start);
      check(count_ans(6'(i), start) == 1 && ans_log[at].frame == ((i == 3 || i == 4) ? 40'h00042_00711 : 40'h00041_00710), $sformatf("waiter %0d answered once from its own walk", i));
    end
    check(!busy && dut.u_miss_queue.valid_q == '0, "both entries free after their answers");

    // lookup enable off
    ctrl_enable = 1'b0;
    expect_miss(6'd25, page_of(3, 100), 16'd7, 12'd5, "lookup enable off");
    ctrl_enable = 1'b1;
    idle(6);
    finish_all();
    expect_hit(6'd27, page_of(3, 100), 16'd7, 12'd5, 40'h12345_6789a, "after enable returns");

    // parity error: a miss, the way is invalidated and counted once
    parity_events = 0;
    install(6'd28, page_of(50, 800), 16'd7, 12'd5, 40'h00050_00050);
    expect_hit(6'd29, page_of(50, 800), 16'd7, 12'd5, 40'h00050_00050, "before the parity error");
    check(dut.u_way0.u_ram.memory[50][25:0] == 26'd800, "entry stored in way 0");
    dut.u_way0.u_ram.memory[50][70] = ~dut.u_way0.u_ram.memory[50][70];
    expect_miss(6'd30, page_of(50, 800), 16'd7, 12'd5, "parity error");
    idle(4);
    check(parity_events == 1, "one parity event");
    dut.u_way0.u_ram.memory[50][70] = ~dut.u_way0.u_ram.memory[50][70];
    expect_miss(6'd31, page_of(50, 800), 16'd7, 12'd5, "way stays invalid after the error");
    idle(6);
    check(parity_events == 1, "no further parity event");
    finish_all();

    // parity check off
    install(6'd28, page_of(51, 800), 16'd7, 12'd5, 40'h00051_00051);
    dut.u_way0.u_ram.memory[51][3] = ~dut.u_way0.u_ram.memory[51][3];
    ctrl_parity = 1'b0;
    expect_miss(6'd29, page_of(51, 800), 16'd7, 12'd5, "corrupt tag misses with the check off");
    idle(4);
    check(parity_events == 1, "no parity event with the check off");
    dut.u_way0.u_ram.memory[51][3] = ~dut.u_way0.u_ram.memory[51][3];
    finish_all();
    dut.u_way0.u_ram.memory[51][70] = ~dut.u_way0.u_ram.memory[51][70];
    expect_hit(6'd30, page_of(51, 800), 16'd7, 12'd5, 40'h00051_00051 ^ 40'h40, "data error ignored with the check off");
    ctrl_parity = 1'b1;
    dut.u_way0.u_ram.memory[51][70] = ~dut.u_way0.u_ram.memory[51][70];

    // address invalidation without large pieces probes one set
    install(6'd32, page_of(60, 900), 16'd3, 12'd2, 40'h00060_00060);
    install(6'd33, page_of(60, 901), 16'd3, 12'd2, 40'h00060_00061);
    invalidate(3'd4, page_of(60, 900), 16'd3, 12'd2);
    idle(1);
    check(busy, "busy in the cycle after an invalidation reaches the edge");
    idle(4);
    expect_miss(6'd34, page_of(60, 900), 16'd3, 12'd2, "address invalidation removes its page");
    expect_hit(6'd35, page_of(60, 901), 16'd3, 12'd2, 40'h00060_00061, "address invalidation keeps its neighbour");
    idle(6);
    finish_all();

    // lookups right before and right after an invalidation of their page
    install(6'd32, page_of(61, 900), 16'd3, 12'd2, 40'h00061_00061);
    start = cycle;
    lookup(6'd33, page_of(61, 900), 16'd3, 12'd2);
    invalidate(3'd4, page_of(61, 900), 16'd3, 12'd2);
    lookup(6'd34, page_of(61, 900), 16'd3, 12'd2);
    lookup(6'd35, page_of(61, 900), 16'd3, 12'd2);
    idle(8);
    at = find_lres(6'd33, start);
    check(at >= 0 && lres_log[at].hit, "lookup in the slot before the invalidation hits");
    at = find_lres(6'd34, start);
    check(at >= 0 && !lres_log[at].hit, "lookup in the slot after the invalidation misses");
    at = find_lres(6'd35, start);
    check(at >= 0 && !lres_log[at].hit, "lookup two slots after the invalidation misses");
    finish_all();

    // back-to-back lookups of a corrupt way count one parity error
    install(6'd36, page_of(62, 900), 16'd3, 12'd2, 40'h00062_00062);
    dut.u_way0.u_ram.memory[62][5] = ~dut.u_way0.u_ram.memory[62][5];
    parity_events = 0;
    start = cycle;
    lookup(6'd37, page_of(62, 900), 16'd3, 12'd2);
    lookup(6'd38, page_of(62, 900), 16'd3, 12'd2);
    lookup(6'd39, page_of(62, 900), 16'd3, 12'd2);
    idle(8);
    check(find_lres(6'd37, start) >= 0 && !lres_log[find_lres(6'd37, start)].hit && !lres_log[find_lres(6'd38, start)].hit && !lres_log[find_lres(6'd39, start)].hit, "corrupt way misses in back-to-back lookups");
    check(parity_events == 1, "back-to-back lookups count the parity error once");
    dut.u_way0.u_ram.memory[62][5] = ~dut.u_way0.u_ram.memory[62][5];
    finish_all();

    // a fill right behind an invalidation that clears its victim way keeps its entry
    install(6'd40, page_of(63, 901), 16'd3, 12'd2, 40'h00063_00001);
    install(6'd41, page_of(63, 902), 16'd3, 12'd2, 40'h00063_00002);
    install(6'd42, page_of(63, 903), 16'd3, 12'd2, 40'h00063_00003);
    install(6'd43, page_of(63, 904), 16'd3, 12'd2, 40'h00063_00004);
    check(dut.u_lookup.valid_q[63] == 4'b1111, "set 63 full");
    lookup(6'd44, page_of(63, 905), 16'd3, 12'd2);
    idle(8);
    first_entry = last_walk_entry();
    check(dut.u_lookup.plru_q[63] == 3'b000, "PLRU of set 63 points to way 0");
    invalidate(3'd4, page_of(63, 901), 16'd3, 12'd2);
    fill(4'(first_entry), 2'd0, page_of(63, 905), 16'd3, 12'd2, 40'h00063_00005, 4'b0001);
    idle(12);
    expect_hit(6'd48, page_of(63, 905), 16'd3, 12'd2, 40'h00063_00005, "fill behind the invalidation of its victim way");
    expect_miss(6'd49, page_of(63, 901), 16'd3, 12'd2, "invalidated page");
    expect_hit(6'd50, page_of(63, 902), 16'd3, 12'd2, 40'h00063_00002, "other ways kept");
    idle(6);
    finish_all();

    // a 4 KB piece of a 2 MB guest page sets the flag, and an address in that page sweeps it away
    check(!dut.large_flag, "large-page flag clear before any piece");
    install(6'd36, page_of(70, 1000), 16'd4, 12'd2, 40'h00070_00070, 2'd1);
    install(6'd37, page_of(200, 1000), 16'd4, 12'd2, 40'h00070_00071, 2'd1);
    install(6'd38, page_of(71, 1000), 16'd4, 12'd3, 40'h00070_00072, 2'd1);
    check(dut.large_flag, "large-page flag set by a piece");
    invalidate(3'd4, page_of(64, 1000), 16'd4, 12'd2);
    time_sweep("address sweep");
    expect_miss(6'd39, page_of(70, 1000), 16'd4, 12'd2, "piece in the invalidated 2 MB page");
    expect_hit(6'd40, page_of(200, 1000), 16'd4, 12'd2, 40'h00070_00071, "piece of another 2 MB page");
    expect_hit(6'd41, page_of(71, 1000), 16'd4, 12'd3, 40'h00070_00072, "piece of another PCID");
    idle(6);
    finish_all();

    // VMID sweep
    install(6'd42, page_of(80, 1100), 16'd5, 12'd1, 40'h00080_00080);
    install(6'd43, page_of(255, 1101), 16'd5, 12'd2, 40'h00080_00081);
    install(6'd44, page_of(81, 1102), 16'd6, 12'd1, 40'h00080_00082);
    invalidate(3'd3, '0, 16'd5, '0);
    time_sweep("VMID sweep");
    expect_miss(6'd45, page_of(80, 1100), 16'd5, 12'd1, "VMID sweep, set 80");
    expect_miss(6'd46, page_of(255, 1101), 16'd5, 12'd2, "VMID sweep, set 255");
    expect_hit(6'd47, page_of(81, 1102), 16'd6, 12'd1, 40'h00080_00082, "VMID sweep keeps another VMID");
    idle(6);
    finish_all();

    // guest physical invalidation sweeps the VMID
    invalidate(3'd5, 36'h0_0012_3456, 16'd6, '0);
    time_sweep("guest physical sweep");
    expect_miss(6'd47, page_of(81, 1102), 16'd6, 12'd1, "guest physical sweep removes the VMID");
    idle(6);
    finish_all();

    // invalidate all clears the flag
    install(6'd48, page_of(90, 1200), 16'd6, 12'd1, 40'h00090_00090);
    invalidate(3'd2, '0, '0, '0);
    idle(3);
    check(!dut.large_flag, "flush clears the large-page flag");
    expect_miss(6'd48, page_of(90, 1200), 16'd6, 12'd1, "flush removes every entry");
    idle(6);
    finish_all();

    // four fills back to back into one set, then a fifth takes the PLRU victim
    start = cycle;
    for (int i = 0; i < 5; i++)
      lookup(6'(40 + i), page_of(150, 3000 + i), 16'd2, 12'd1);
    idle(40);
    check(walks_after(start) == 5, "five walks for one set");
    for (int i = 0; i < 4; i++)
      fill(walk_log[walk_log.size() - 5 + i].entry, 2'd0, page_of(150, 3000 + i), 16'd2, 12'd1, 40'(3000 + i), 4'b0001);
    idle(4);
    check(dut.u_lookup.valid_q[150] == 4'b1111, "back-to-back fills take four different ways");
    fill(walk_log[walk_log.size() - 1].entry, 2'd0, page_of(150, 3004), 16'd2, 12'd1, 40'd3004, 4'b0001);
    idle(12);
    expect_miss(6'd45, page_of(150, 3000), 16'd2, 12'd1, "PLRU victim replaced");
    for (int i = 1; i < 5; i++)
      expect_hit(6'(45 + i), page_of(150, 3000 + i), 16'd2, 12'd1, 40'(3000 + i), "other ways of the set kept");
    idle(6);
    finish_all();

    // full queue parks misses, replays take them in order
    check(dut.u_miss_queue.valid_q == '0, "queue empty before the park test");
    start = cycle;
    for (int i = 0; i < ENTRIES; i++)
      lookup(6'(10 + i), page_of(100 + i, 2000), 16'd1, 12'd1);
    lookup(6'd58, page_of(120, 2000), 16'd1, 12'd1);
    lookup(6'd59, page_of(121, 2000), 16'd1, 12'd1);
    lookup(6'd60, page_of(122, 2000), 16'd1, 12'd1);
    idle(5 * ENTRIES);
    check(walks_after(start) == ENTRIES, "one walk for each entry");
    check(!parked, "parked low while no entry is free");
    check(!retry_room, "retry room low with three parked");
    check(dut.u_retry.count_q == 3, "three misses parked");
    first_entry = int'(walk_log[walk_log.size() - ENTRIES].entry);
    fill(4'(first_entry), 2'd0, page_of(100, 2000), 16'd1, 12'd1, 40'h00100_00100, 4'b0001);
    idle(10);
    check(parked, "parked once an entry is free");
    start = cycle;
    replays = 0;
    replay();
    idle(1);
    check(!parked, "parked low while a replay is on its way");
    idle(8);
    at = find_lres(6'd58, start);
    check(at >= 0 && lres_log[at].replay && !lres_log[at].hit, "oldest parked miss replayed");
    check(replays == 1, "one replay event");
    check(walks_after(start) == 1 && walk_log[$].page == page_of(120, 2000), "replayed miss walks");
    check(dut.u_retry.count_q == 2, "two still parked");
    check(retry_room, "retry room back with two parked");
    replay();
    idle(8);
    check(find_lres(6'd59, start) >= 0 && dut.u_retry.count_q == 2, "replay with a full queue parks again");
    finish_all();
    check(parked, "parked again after the queue drains");
    replay();
    replay();
    idle(10);
    check(dut.u_retry.count_q == 0, "parked misses drained");
    check(find_lres(6'd60, start) >= 0, "third parked miss replayed");
    finish_all();
    check(count_ans(6'd59, start) == 1 && count_ans(6'd60, start) == 1 && count_ans(6'd58, start) == 1, "parked misses answered once");
    check(!busy && dut.u_miss_queue.valid_q == '0, "queue empty at the end");

    // reset in mid-traffic, and a lookup in the first cycle after
    lookup(6'd61, page_of(130, 2100), 16'd1, 12'd1);
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    open_walk.delete();
    credit_due.delete();
    while (!ready)
      idle(1);
    start = cycle;
    lookup(6'd62, page_of(3, 100), 16'd7, 12'd5);
    idle(8);
    at = find_lres(6'd62, start);
    check(at >= 0 && !lres_log[at].hit, "array empty after reset");
    check(walks_after(start) == 1 && last_walk_entry() == 0, "queue empty after reset");
    check(find_ans(6'd61, start) < 0, "no answer from before the reset");

    $finish(0);
  end

  // The summary is printed last, after the simulator's own lines.
  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
