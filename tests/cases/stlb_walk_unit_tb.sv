// Directed testbench of stlb_walk_unit
`timescale 1ns / 1ps

module stlb_walk_unit_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic               rst_n;
  logic               scan_en;
  logic               ctrl_parity;
  logic               fill_allow;

  logic [3:0]         bank_walk_valid;
  logic [3:0][3:0]    bank_walk_entry;
  logic [3:0][35:0]   bank_walk_page;
  logic [3:0][15:0]   bank_walk_vmid;
  logic [3:0][11:0]   bank_walk_pcid;
  logic [3:0][1:0]    bank_walk_acc;
  logic [3:0]         bank_walk_take;

  logic               walk_req_valid;
  logic               walk_req_ready;
  logic [5:0]         walk_req_id;
  logic [47:12]       walk_req_gva;
  logic [15:0]        walk_req_vmid;
  logic [11:0]        walk_req_pcid;
  logic [1:0]         walk_req_acc;
  logic [2:0]         walk_req_level;
  logic [39:0]        walk_req_ptr;
  logic               walk_req_ptr_host;
  logic               walk_fill_valid;
  logic [5:0]         walk_fill_id;
  logic [2:0]         walk_fill_kind;
  logic [127:0]       walk_fill_data;
  logic               walk_fill_ready_q;

  logic               final_valid;
  logic               final_grant;
  logic [5:0]         final_id;
  logic [1:0]         final_kind;
  logic [127:0]       final_data;
  logic               final_poisoned;

  logic               poison_valid;
  logic               poison_all;
  logic [15:0]        poison_vmid;
  logic               inv_active;
  logic               inv_sweep_start;
  logic [1:0]         inv_sweep_kind;
  logic [15:0]        inv_sweep_vmid;
  logic [39:0]        inv_sweep_addr;
  logic               inv_sweep_done;
  logic               inv_hold;

  logic               event_walk;
  logic               event_dropped;
  logic               event_parity;

  stlb_walk_unit dut (
    .core_clk          (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ctrl_parity       (ctrl_parity),
    .fill_allow        (fill_allow),
    .bank_walk_valid   (bank_walk_valid),
    .bank_walk_entry   (bank_walk_entry),
    .bank_walk_page    (bank_walk_page),
    .bank_walk_vmid    (bank_walk_vmid),
    .bank_walk_pcid    (bank_walk_pcid),
    .bank_walk_acc     (bank_walk_acc),
    .bank_walk_take    (bank_walk_take),
    .walk_req_valid    (walk_req_valid),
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
    .inv_active        (inv_active),
    .inv_sweep_start   (inv_sweep_start),
    .inv_sweep_kind    (inv_sweep_kind),
    .inv_sweep_vmid    (inv_sweep_vmid),
    .inv_sweep_addr    (inv_sweep_addr),
    .inv_sweep_done    (inv_sweep_done),
    .inv_hold          (inv_hold),
    .event_walk        (event_walk),
    .event_dropped     (event_dropped),
    .event_parity      (event_parity)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", name, cycle);
    end
  endtask

  // Monitors
  typedef struct packed {
    logic [5:0]   id;
    logic [47:12] gva;
    logic [15:0]  vmid;
    logic [11:0]  pcid;
    logic [1:0]   acc;
    logic [2:0]   level;
    logic [39:0]  ptr;
    logic         ptr_host;
  } request_t;

  typedef struct packed {
    logic [5:0]   id;
    logic [1:0]   kind;
    logic [127:0] data;
    logic         poisoned;
  } final_t;

  request_t requests [$];
  final_t   finals [$];
  int       walks_seen = 0;
  int       dropped_seen = 0;
  int       parity_seen = 0;
  int       takes_seen [4] = '{0, 0, 0, 0};
  logic     grant_enable;
  bit       request_taken = 1'b0;

  assign final_grant = final_valid & grant_enable;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (walk_req_valid && walk_req_ready) begin
        check(!request_taken, "walk request: valid low at the edge after a transfer");
        requests.push_back('{walk_req_id, walk_req_gva, walk_req_vmid, walk_req_pcid, walk_req_acc,
                             walk_req_level, walk_req_ptr, walk_req_ptr_host});
      end
      request_taken <= walk_req_valid && walk_req_ready;
      if (final_valid && final_grant)
        finals.push_back('{final_id, final_kind, final_data, final_poisoned});
      walks_seen <= walks_seen + int'(event_walk);
      dropped_seen <= dropped_seen + int'(event_dropped);
      parity_seen <= parity_seen + int'(event_parity);
      for (int bank = 0; bank < 4; bank++)
        takes_seen[bank] <= takes_seen[bank] + int'(bank_walk_take[bank]);
    end
  end

  // Beat layouts
  function automatic logic [127:0] final_beat(input logic [35:0] page, input logic [15:0] vmid,
                                               input logic [11:0] pcid, input logic [39:0] frame);
    final_beat = '0;
    final_beat[35:0] = page;
    final_beat[51:36] = vmid;
    final_beat[63:52] = pcid;
    final_beat[103:64] = frame;
    final_beat[107:104] = 4'b1011;
  endfunction

  function automatic logic [127:0] stage2_beat(input logic [39:0] guest_frame, input logic [15:0] vmid,
                                               input logic [39:0] host_frame, input logic [1:0] host_size);
    stage2_beat = '0;
    stage2_beat[39:0] = guest_frame;
    stage2_beat[55:40] = vmid;
    stage2_beat[95:56] = host_frame;
    stage2_beat[99:96] = 4'b0011;
    stage2_beat[101:100] = host_size;
  endfunction

  function automatic logic [127:0] partial_beat(input logic [35:0] page, input logic [2:0] level,
                                                input logic [15:0] vmid, input logic [11:0] pcid,
                                                input logic [39:0] table_frame);
    partial_beat = '0;
    partial_beat[26:0] = page[35:9];
    partial_beat[29:27] = level;
    partial_beat[45:30] = vmid;
    partial_beat[57:46] = pcid;
    partial_beat[97:58] = table_frame;
  endfunction

  // Drivers
  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  // One bank offer, held until the take pulse, then dropped for a cycle
  task automatic offer(input int bank, input logic [3:0] entry, input logic [35:0] page,
                       input logic [15:0] vmid, input logic [11:0] pcid, input logic [1:0] acc,
                       input int linger = 0);
    @(negedge clk);
    bank_walk_valid[bank] = 1'b1;
    bank_walk_entry[bank] = entry;
    bank_walk_page[bank] = page;
    bank_walk_vmid[bank] = vmid;
    bank_walk_pcid[bank] = pcid;
    bank_walk_acc[bank] = acc;
    @(negedge clk);
    while (!bank_walk_take[bank])
      @(negedge clk);
    repeat (linger + 1)
      @(negedge clk);
    bank_walk_valid[bank] = 1'b0;
    @(negedge clk);
  endtask

  task automatic send_beat(input logic [5:0] id, input logic [2:0] kind, input logic [127:0] data);
    @(negedge clk);
    walk_fill_valid = 1'b1;
    walk_fill_id = id;
    walk_fill_kind = kind;
    walk_fill_data = data;
    while (!walk_fill_ready_q)
      @(negedge clk);
    @(negedge clk);
    walk_fill_valid = 1'b0;
  endtask

  task automatic wait_request(output request_t request, output bit found);
    found = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 400; wait_cycles++) begin
      if (requests.size() != 0) begin
        request = requests.pop_front();
        found = 1'b1;
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic expect_request(input logic [5:0] id, input logic [35:0] page, input logic [2:0] level,
                                input logic [39:0] ptr, input logic ptr_host, input string name);
    request_t request;
    bit       found;
    wait_request(request, found);
    check(found, {name, ": request issued"});
    if (found) begin
      check(request.id == id, {name, ": id"});
      check(request.gva == page, {name, ": gva"});
      check(request.level == level, {name, ": level"});
      check(request.ptr == ptr, {name, ": ptr"});
      check(request.ptr_host == ptr_host, {name, ": ptr_host"});
    end
  endtask

  task automatic wait_final(output final_t beat, output bit found);
    found = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      if (finals.size() != 0) begin
        beat = finals.pop_front();
        found = 1'b1;
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic expect_final(input logic [5:0] id, input logic [1:0] kind, input logic [127:0] data,
                              input logic poisoned, input string name);
    final_t beat;
    bit     found;
    wait_final(beat, found);
    check(found, {name, ": final shown"});
    if (found) begin
      check(beat.id == id, {name, ": final id"});
      check(beat.kind == kind, {name, ": final kind"});
      check(beat.data == data, {name, ": final data"});
      check(beat.poisoned == poisoned, {name, ": final poisoned"});
    end
  endtask

  // Invalidation as the invalidation unit drives it; returns the cycles from
  // the sweep start edge until inv_sweep_done is seen high again
  task automatic invalidate(input logic [1:0] kind, input logic [15:0] vmid, input logic [39:0] addr,
                            output int sweep_cycles);
    @(negedge clk);
    poison_valid = 1'b1;
    poison_all = kind == 2'd0;
    poison_vmid = vmid;
    inv_active = 1'b1;
    @(negedge clk);
    poison_valid = 1'b0;
    inv_sweep_start = 1'b1;
    inv_sweep_kind = kind;
    inv_sweep_vmid = vmid;
    inv_sweep_addr = addr;
    @(negedge clk);
    inv_sweep_start = 1'b0;
    sweep_cycles = 1;
    while (!inv_sweep_done && sweep_cycles < 1000) begin
      @(negedge clk);
      sweep_cycles++;
    end
    @(negedge clk);
    inv_active = 1'b0;
  endtask

  // Complete a walk with a 4 KB final beat
  task automatic finish_walk(input logic [5:0] id, input logic [35:0] page, input logic [15:0] vmid,
                             input logic [11:0] pcid, input string name);
    send_beat(id, 3'd0, final_beat(page, vmid, pcid, 40'h00000_0abcd));
    expect_final(id, 2'd0, final_beat(page, vmid, pcid, 40'h00000_0abcd), 1'b0, name);
  endtask

  // Test values
  localparam logic [35:0] PAGE_A = 36'h0a1_b2c_3d4;
  localparam logic [35:0] PAGE_A_NEAR = {PAGE_A[35:9], 9'h055};
  localparam logic [35:0] PAGE_A_GIGABYTE = {PAGE_A[35:18], PAGE_A[17:9] ^ 9'h001, 9'h000};
  localparam logic [35:0] PAGE_A_TERABYTE = {PAGE_A[35:27], PAGE_A[26:18] ^ 9'h001, 18'h00000};
  localparam logic [39:0] TABLE_1 = 40'h12_3456_7801;
  localparam logic [39:0] TABLE_2 = 40'h12_3456_7902;
  localparam logic [39:0] TABLE_3 = 40'h12_3456_7a03;
  localparam logic [39:0] HOST_1 = 40'h98_7654_3210;
  localparam logic [15:0] VMID_A = 16'h0005;
  localparam logic [11:0] PCID_A = 12'h007;

  // A hang counts as a failure
  initial begin
    #100000;
    $display("FAIL watchdog: bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    request_t request;
    bit       found;
    int       sweep_cycles;
    int       drops;
    int       low_cycles;
    logic [5:0] walk_id;
    string      name;

    rst_n = 1'b0;
    scan_en = 1'b0;
    ctrl_parity = 1'b1;
    fill_allow = 1'b1;
    bank_walk_valid = '0;
    bank_walk_entry = '0;
    bank_walk_page = '0;
    bank_walk_vmid = '0;
    bank_walk_pcid = '0;
    bank_walk_acc = '0;
    walk_req_ready = 1'b1;
    walk_fill_valid = 1'b0;
    walk_fill_id = '0;
    walk_fill_kind = '0;
    walk_fill_data = '0;
    poison_valid = 1'b0;
    poison_all = 1'b0;
    poison_vmid = '0;
    inv_active = 1'b0;
    inv_sweep_start = 1'b0;
    inv_sweep_kind = '0;
    inv_sweep_vmid = '0;
    inv_sweep_addr = '0;
    grant_enable = 1'b1;

    tick(4);
    check(!walk_req_valid, "reset: walk_req_valid low");
    check(!walk_fill_ready_q, "reset: walk_fill_ready_q low");
    rst_n = 1'b1;
    tick(2);
    check(walk_fill_ready_q, "after reset: walk_fill_ready_q high");
    check(inv_sweep_done, "after reset: inv_sweep_done high");

    // Root walk, held until the walker takes it
    walk_req_ready = 1'b0;
    offer(1, 4'd3, PAGE_A, VMID_A, PCID_A, 2'd1);
    tick(6);
    check(walk_req_valid, "root: request offered");
    check(walk_req_id == 6'h13 && walk_req_level == 3'd4 && walk_req_ptr == 40'd0 && !walk_req_ptr_host,
          "root: fields while held");
    check(walk_req_vmid == VMID_A && walk_req_pcid == PCID_A && walk_req_acc == 2'd1,
          "root: vmid, pcid, acc");
    walk_req_ready = 1'b1;
    expect_request(6'h13, PAGE_A, 3'd4, 40'd0, 1'b0, "root");
    tick(2);
    check(!walk_req_valid, "root: request released");
    check(takes_seen[1] == 1, "root: one take pulse");
    check(walks_seen == 1, "root: event_walk");
    finish_walk(6'h13, PAGE_A, VMID_A, PCID_A, "root end");

    // A bank that keeps its offer up after the take is not taken twice
    offer(1, 4'd3, PAGE_A, VMID_A, PCID_A, 2'd1, 20);
    expect_request(6'h13, PAGE_A, 3'd4, 40'd0, 1'b0, "slow bank");
    tick(4);
    check(requests.size() == 0 && takes_seen[1] == 2, "slow bank: taken once");

    // Partial-walk beat, then a walk in the same 2 MB region starts at level 1
    send_beat(6'h13, 3'd4, partial_beat(PAGE_A, 3'd1, VMID_A, PCID_A, TABLE_1));
    finish_walk(6'h13, PAGE_A, VMID_A, PCID_A, "partial");
    offer(2, 4'd0, PAGE_A_NEAR, VMID_A, PCID_A, 2'd0);
    expect_request(6'h20, PAGE_A_NEAR, 3'd1, TABLE_1, 1'b0, "partial level 1");

    // Level 2 and level 3 pointers
    send_beat(6'h20, 3'd4, partial_beat(PAGE_A, 3'd2, VMID_A, PCID_A, TABLE_2));
    send_beat(6'h20, 3'd4, partial_beat(PAGE_A, 3'd3, VMID_A, PCID_A, TABLE_3));
    finish_walk(6'h20, PAGE_A_NEAR, VMID_A, PCID_A, "levels");
    offer(0, 4'd1, PAGE_A_GIGABYTE, VMID_A, PCID_A, 2'd0);
    expect_request(6'h01, PAGE_A_GIGABYTE, 3'd2, TABLE_2, 1'b0, "partial level 2");
    finish_walk(6'h01, PAGE_A_GIGABYTE, VMID_A, PCID_A, "level 2 end");
    offer(0, 4'd2, PAGE_A_TERABYTE, VMID_A, PCID_A, 2'd0);
    expect_request(6'h02, PAGE_A_TERABYTE, 3'd3, TABLE_3, 1'b0, "partial level 3");
    finish_walk(6'h02, PAGE_A_TERABYTE, VMID_A, PCID_A, "level 3 end");

    // Another PCID or VMID finds no pointer
    offer(0, 4'd3, PAGE_A_NEAR, VMID_A, 12'h008, 2'd0);
    expect_request(6'h03, PAGE_A_NEAR, 3'd4, 40'd0, 1'b0, "other pcid");
    finish_walk(6'h03, PAGE_A_NEAR, VMID_A, 12'h008, "other pcid end");
    offer(0, 4'd3, PAGE_A_NEAR, 16'h0006, PCID_A, 2'd0);
    expect_request(6'h03, PAGE_A_NEAR, 3'd4, 40'd0, 1'b0, "other vmid");
    finish_walk(6'h03, PAGE_A_NEAR, 16'h0006, PCID_A, "other vmid end");

    // Stage-two beat, then the level-1 pointer is sent as a host frame
    offer(3, 4'd0, PAGE_A_NEAR, VMID_A, PCID_A, 2'd0);
    expect_request(6'h30, PAGE_A_NEAR, 3'd1, TABLE_1, 1'b0, "before stage two");
    send_beat(6'h30, 3'd3, stage2_beat(TABLE_1, VMID_A, HOST_1, 2'd0));
    finish_walk(6'h30, PAGE_A_NEAR, VMID_A, PCID_A, "stage two end");
    offer(3, 4'd1, PAGE_A, VMID_A, PCID_A, 2'd2);
    expect_request(6'h31, PAGE_A, 3'd1, HOST_1, 1'b1, "stage two hit");

    // A second stage-two beat for the same guest frame overwrites the entry
    send_beat(6'h31, 3'd3, stage2_beat(TABLE_1, VMID_A, HOST_1 + 40'd1, 2'd0));
    finish_walk(6'h31, PAGE_A, VMID_A, PCID_A, "overwrite end");
    offer(3, 4'd1, PAGE_A, VMID_A, PCID_A, 2'd2);
    expect_request(6'h31, PAGE_A, 3'd1, HOST_1 + 40'd1, 1'b1, "stage two overwrite");
    finish_walk(6'h31, PAGE_A, VMID_A, PCID_A, "overwrite 2 end");

    // Beats of walks that are not outstanding are dropped
    drops = dropped_seen;
    send_beat(6'h05, 3'd0, final_beat(PAGE_A, VMID_A, PCID_A, 40'h1));
    send_beat(6'h31, 3'd3, stage2_beat(TABLE_1, VMID_A, 40'h5555, 2'd0));
    send_beat(6'h0c, 3'd1, final_beat(PAGE_A, VMID_A, PCID_A, 40'h1));
    send_beat(6'h31, 3'd6, 128'h1);
    tick(8);
    check(finals.size() == 0, "stray: no final shown");
    check(dropped_seen == drops + 3, "stray: three drops counted");
    offer(3, 4'd1, PAGE_A, VMID_A, PCID_A, 2'd2);
    expect_request(6'h31, PAGE_A, 3'd1, HOST_1 + 40'd1, 1'b1, "stray: stage two kept");
    drops = dropped_seen;
    send_beat(6'h31, 3'd4, partial_beat(PAGE_A, 3'd0, VMID_A, PCID_A, TABLE_1));
    tick(4);
    check(dropped_seen == drops + 1, "stray: partial-walk beat of level 0 dropped");

    // Poison and reissue; the third poisoning holds the invalidation port
    drops = dropped_seen;
    walk_id = 6'h31;
    for (int round = 1; round <= 3; round++) begin
      invalidate(2'd2, VMID_A, 40'd0, sweep_cycles);
      check(inv_hold == (round == 3), $sformatf("poison %0d: hold only from the third", round));
      send_beat(walk_id, 3'd3, stage2_beat(TABLE_2, VMID_A, 40'h4444, 2'd0));
      send_beat(walk_id, 3'd0, final_beat(PAGE_A, VMID_A, PCID_A, 40'h1));
      expect_final(walk_id, 2'd0, final_beat(PAGE_A, VMID_A, PCID_A, 40'h1), 1'b1,
                   $sformatf("poison %0d", round));
      offer(3, 4'd1, PAGE_A, VMID_A, PCID_A, 2'd2);
      expect_request(walk_id, PAGE_A, 3'd4, 40'd0, 1'b0, $sformatf("reissue %0d", round));
    end
    tick(2);
    check(dropped_seen == drops + 6, "poison: stage-two and final beats counted as dropped");
    check(inv_hold, "poison: hold kept over the third reissue");
    send_beat(walk_id, 3'd0, final_beat(PAGE_A, VMID_A, PCID_A, 40'h2));
    expect_final(walk_id, 2'd0, final_beat(PAGE_A, VMID_A, PCID_A, 40'h2), 1'b0, "clean final");
    tick(2);
    check(!inv_hold, "poison: hold released by the clean final");
    drops = dropped_seen;
    send_beat(walk_id, 3'd0, final_beat(PAGE_A, VMID_A, PCID_A, 40'h2));
    tick(4);
    check(dropped_seen == drops + 1 && finals.size() == 0, "poison: walk ended");

    // Poisoned stage-two beat wrote nothing
    offer(2, 4'd5, PAGE_A, VMID_A, PCID_A, 2'd0);
    expect_request(6'h25, PAGE_A, 3'd4, 40'd0, 1'b0, "after poison: no pointer");
    send_beat(6'h25, 3'd4, partial_beat(PAGE_A, 3'd2, VMID_A, PCID_A, TABLE_2));
    finish_walk(6'h25, PAGE_A, VMID_A, PCID_A, "refill partial");
    offer(2, 4'd5, PAGE_A, VMID_A, PCID_A, 2'd0);
    expect_request(6'h25, PAGE_A, 3'd2, TABLE_2, 1'b0, "poisoned stage two not written");

    // Finals wait in order while the arbiter grants nothing
    grant_enable = 1'b0;
    offer(0, 4'd6, PAGE_A, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h06, PAGE_A, 3'd4, 40'd0, 1'b0, "queue walk 1");
    offer(1, 4'd6, PAGE_A, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h16, PAGE_A, 3'd4, 40'd0, 1'b0, "queue walk 2");
    send_beat(6'h25, 3'd2, final_beat(PAGE_A, VMID_A, PCID_A, 40'h0));
    send_beat(6'h06, 3'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h6));
    send_beat(6'h16, 3'd1, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h16));
    tick(2);
    check(!walk_fill_ready_q, "queue: ready low with three beats held");
    grant_enable = 1'b1;
    expect_final(6'h25, 2'd2, final_beat(PAGE_A, VMID_A, PCID_A, 40'h0), 1'b0, "queue fault");
    expect_final(6'h06, 2'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h6), 1'b0, "queue 4 KB");
    expect_final(6'h16, 2'd1, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h16), 1'b0, "queue 2 MB");

    // Offers from every bank at once are each taken once
    fork
      offer(0, 4'd5, PAGE_A, 16'h0009, PCID_A, 2'd0);
      offer(1, 4'd6, PAGE_A, 16'h0009, PCID_A, 2'd0);
      offer(2, 4'd6, PAGE_A, 16'h0009, PCID_A, 2'd0);
      offer(3, 4'd6, PAGE_A, 16'h0009, PCID_A, 2'd0);
    join
    tick(30);
    check(requests.size() == 4, "round robin: four requests");
    begin
      logic [3:0] banks_seen = '0;
      while (requests.size() != 0) begin
        request = requests.pop_front();
        banks_seen[request.id[5:4]] = 1'b1;
      end
      check(banks_seen == 4'b1111, "round robin: one request a bank");
    end
    send_beat(6'h05, 3'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h7));
    expect_final(6'h05, 2'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h7), 1'b0, "round robin end 0");
    send_beat(6'h16, 3'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h7));
    expect_final(6'h16, 2'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h7), 1'b0, "round robin end 1");
    send_beat(6'h26, 3'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h7));
    expect_final(6'h26, 2'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h7), 1'b0, "round robin end 2");

    // A poison pulse in the cycle of the grant poisons the final beat
    grant_enable = 1'b0;
    send_beat(6'h36, 3'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h8));
    while (!final_valid)
      @(negedge clk);
    check(!final_poisoned, "grant poison: clean before the pulse");
    poison_valid = 1'b1;
    poison_all = 1'b0;
    poison_vmid = 16'h0009;
    grant_enable = 1'b1;
    #0.1;
    check(final_poisoned, "grant poison: final_poisoned follows the pulse");
    @(negedge clk);
    poison_valid = 1'b0;
    expect_final(6'h36, 2'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h8), 1'b1, "grant poison");
    offer(3, 4'd6, PAGE_A, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h36, PAGE_A, 3'd4, 40'd0, 1'b0, "grant poison: reissue");
    send_beat(6'h36, 3'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h9));
    expect_final(6'h36, 2'd0, final_beat(PAGE_A, 16'h0009, PCID_A, 40'h9), 1'b0, "grant poison: clean final");

    // A request held on the port across an invalidation is poisoned and issued again
    walk_req_ready = 1'b0;
    offer(0, 4'd5, PAGE_A_NEAR, VMID_A, PCID_A, 2'd0);
    while (!walk_req_valid)
      @(negedge clk);
    invalidate(2'd2, VMID_A, 40'd0, sweep_cycles);
    check(walk_req_valid && walk_req_id == 6'h05, "held request: still offered after the invalidation");
    walk_req_ready = 1'b1;
    expect_request(6'h05, PAGE_A_NEAR, 3'd2, TABLE_2, 1'b0, "held request: taken unchanged");
    send_beat(6'h05, 3'd0, final_beat(PAGE_A_NEAR, VMID_A, PCID_A, 40'h5));
    expect_final(6'h05, 2'd0, final_beat(PAGE_A_NEAR, VMID_A, PCID_A, 40'h5), 1'b1, "held request: poisoned");
    offer(0, 4'd5, PAGE_A_NEAR, VMID_A, PCID_A, 2'd0);
    expect_request(6'h05, PAGE_A_NEAR, 3'd4, 40'd0, 1'b0, "held request: probed again");
    finish_walk(6'h05, PAGE_A_NEAR, VMID_A, PCID_A, "held request end");

    // A probe under way when an invalidation begins is probed again after it
    offer(1, 4'd5, PAGE_A_NEAR, VMID_A, PCID_A, 2'd0);
    invalidate(2'd2, VMID_A, 40'd0, sweep_cycles);
    expect_request(6'h15, PAGE_A_NEAR, 3'd4, 40'd0, 1'b0, "probe across invalidation");
    check(sweep_cycles <= 70, "address sweep: partial-walk rows only");

    // VMID sweep: timing, and both arrays lose the VMID's entries
    send_beat(6'h15, 3'd4, partial_beat(PAGE_A, 3'd1, VMID_A, PCID_A, TABLE_1));
    send_beat(6'h15, 3'd3, stage2_beat(TABLE_1, VMID_A, HOST_1, 2'd0));
    send_beat(6'h15, 3'd4, partial_beat(PAGE_A, 3'd1, 16'h0009, PCID_A, TABLE_3));
    send_beat(6'h15, 3'd3, stage2_beat(TABLE_3, 16'h0009, HOST_1 + 40'd3, 2'd0));
    finish_walk(6'h15, PAGE_A_NEAR, VMID_A, PCID_A, "before vmid sweep");
    offer(1, 4'd5, PAGE_A_NEAR, VMID_A, PCID_A, 2'd0);
    expect_request(6'h15, PAGE_A_NEAR, 3'd1, HOST_1, 1'b1, "before vmid sweep: hit");
    finish_walk(6'h15, PAGE_A_NEAR, VMID_A, PCID_A, "before vmid sweep 2");
    offer(1, 4'd4, PAGE_A_NEAR, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h14, PAGE_A_NEAR, 3'd1, HOST_1 + 40'd3, 1'b1, "before vmid sweep: other vmid");

    // Beats of another VMID wait for the sweep and are written after it
    low_cycles = 0;
    fork
      invalidate(2'd1, VMID_A, 40'd0, sweep_cycles);
      begin
        @(negedge clk);
        @(negedge clk);
        @(negedge clk);
        while (!inv_sweep_done) begin
          low_cycles++;
          @(negedge clk);
        end
        check(finals.size() == 0, "vmid sweep: beats held until the sweep ends");
      end
      begin
        tick(4);
        send_beat(6'h14, 3'd3, stage2_beat(TABLE_2, 16'h0009, HOST_1 + 40'd2, 2'd1));
        send_beat(6'h14, 3'd4, partial_beat(PAGE_A_GIGABYTE, 3'd2, 16'h0009, PCID_A, TABLE_2));
        send_beat(6'h14, 3'd0, final_beat(PAGE_A_NEAR, 16'h0009, PCID_A, 40'h00000_0abcd));
      end
    join
    $display("VMID sweep: inv_sweep_done low for %0d cycles", low_cycles);
    check(low_cycles >= 256 && low_cycles < 270, "vmid sweep: done low 256 to 269 cycles");
    expect_final(6'h14, 2'd0, final_beat(PAGE_A_NEAR, 16'h0009, PCID_A, 40'h00000_0abcd), 1'b0,
                 "vmid sweep: held final");
    offer(1, 4'd4, PAGE_A_GIGABYTE, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h14, PAGE_A_GIGABYTE, 3'd2, HOST_1 + 40'd2, 1'b1, "vmid sweep: held beats written");
    finish_walk(6'h14, PAGE_A_GIGABYTE, 16'h0009, PCID_A, "held beats end");
    offer(1, 4'd5, PAGE_A_NEAR, VMID_A, PCID_A, 2'd0);
    expect_request(6'h15, PAGE_A_NEAR, 3'd4, 40'd0, 1'b0, "after vmid sweep: no pointer");
    finish_walk(6'h15, PAGE_A_NEAR, VMID_A, PCID_A, "after vmid sweep end");
    offer(1, 4'd4, PAGE_A_NEAR, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h14, PAGE_A_NEAR, 3'd1, HOST_1 + 40'd3, 1'b1, "vmid sweep: other vmid kept");

    // A stage-two fill under way when a sweep starts is done again after it
    fork
      send_beat(6'h14, 3'd3, stage2_beat(TABLE_3, 16'h0009, HOST_1 + 40'd5, 2'd0));
      begin
        do begin
          @(negedge clk);
          #0.1;
        end while (!(walk_fill_valid && walk_fill_ready_q));
        invalidate(2'd1, VMID_A, 40'd0, sweep_cycles);
      end
    join
    finish_walk(6'h14, PAGE_A_NEAR, 16'h0009, PCID_A, "gpa setup");
    offer(1, 4'd4, PAGE_A_NEAR, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h14, PAGE_A_NEAR, 3'd1, HOST_1 + 40'd5, 1'b1, "fill across sweep start");
    finish_walk(6'h14, PAGE_A_NEAR, 16'h0009, PCID_A, "fill across sweep start end");

    // Guest physical sweep: only the stage-two entry whose host page holds the address
    invalidate(2'd3, 16'h0009, {TABLE_2[39:9], 9'h1ff}, sweep_cycles);
    check(sweep_cycles < 270, "gpa sweep time");
    offer(1, 4'd4, PAGE_A_NEAR, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h14, PAGE_A_NEAR, 3'd4, 40'd0, 1'b0, "gpa sweep: partial walk cleared");
    send_beat(6'h14, 3'd4, partial_beat(PAGE_A, 3'd1, 16'h0009, PCID_A, TABLE_3));
    send_beat(6'h14, 3'd4, partial_beat(PAGE_A_GIGABYTE, 3'd2, 16'h0009, PCID_A, TABLE_2));
    finish_walk(6'h14, PAGE_A_NEAR, 16'h0009, PCID_A, "gpa refill");
    offer(1, 4'd4, PAGE_A_NEAR, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h14, PAGE_A_NEAR, 3'd1, HOST_1 + 40'd5, 1'b1, "gpa sweep: other host page kept");
    finish_walk(6'h14, PAGE_A_NEAR, 16'h0009, PCID_A, "gpa check end");
    offer(1, 4'd4, PAGE_A_GIGABYTE, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h14, PAGE_A_GIGABYTE, 3'd2, TABLE_2, 1'b0, "gpa sweep: 2 MB host page removed");
    finish_walk(6'h14, PAGE_A_GIGABYTE, 16'h0009, PCID_A, "gpa check 2 end");

    // Parity error in a stage-two entry: a miss, counted, and the entry removed
    dut.u_stage2.u_stage2_ram0.u_ram.memory[TABLE_3[7:0]][70] ^= 1'b1;
    dut.u_stage2.u_stage2_ram1.u_ram.memory[TABLE_3[7:0]][70] ^= 1'b1;
    offer(1, 4'd4, PAGE_A_NEAR, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h14, PAGE_A_NEAR, 3'd1, TABLE_3, 1'b0, "parity: miss");
    check(parity_seen == 1, "parity: event");
    finish_walk(6'h14, PAGE_A_NEAR, 16'h0009, PCID_A, "parity end");
    dut.u_stage2.u_stage2_ram0.u_ram.memory[TABLE_3[7:0]][70] ^= 1'b1;
    dut.u_stage2.u_stage2_ram1.u_ram.memory[TABLE_3[7:0]][70] ^= 1'b1;
    offer(1, 4'd4, PAGE_A_NEAR, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h14, PAGE_A_NEAR, 3'd1, TABLE_3, 1'b0, "parity: entry invalidated");
    check(parity_seen == 1, "parity: no second event");

    // A beat queued behind its walk's final beat belongs to no later walk of
    // that ID, whether the walk ended clean or poisoned and went out again
    for (int round = 0; round < 2; round++) begin
      name = round ? "reuse after poison" : "reuse after end";
      offer(2, 4'd3, PAGE_A, 16'h000a, PCID_A, 2'd0);
      expect_request(6'h23, PAGE_A, 3'd4, 40'd0, 1'b0, name);
      offer(3, 4'd3, PAGE_A, 16'h000a, PCID_A, 2'd0);
      expect_request(6'h33, PAGE_A, 3'd4, 40'd0, 1'b0, name);
      if (round == 1)
        invalidate(2'd1, 16'h000a, 40'd0, sweep_cycles);
      grant_enable = 1'b0;
      send_beat(6'h23, 3'd0, final_beat(PAGE_A, 16'h000a, PCID_A, 40'h23));
      send_beat(6'h33, 3'd0, final_beat(PAGE_A, 16'h000a, PCID_A, 40'h33));
      send_beat(6'h23, 3'd0, final_beat(PAGE_A, 16'h000a, PCID_A, 40'hbad));
      drops = dropped_seen;

      // One grant, then walk 23 goes out again while the rest wait
      grant_enable = 1'b1;
      @(negedge clk);
      grant_enable = 1'b0;
      expect_final(6'h23, 2'd0, final_beat(PAGE_A, 16'h000a, PCID_A, 40'h23), round[0], {name, ": first final"});
      offer(2, 4'd3, PAGE_A, 16'h000a, PCID_A, 2'd0);
      expect_request(6'h23, PAGE_A, 3'd4, 40'd0, 1'b0, {name, ": walk 23 again"});
      grant_enable = 1'b1;
      expect_final(6'h33, 2'd0, final_beat(PAGE_A, 16'h000a, PCID_A, 40'h33), round[0], {name, ": other final"});
      tick(4);
      check(finals.size() == 0, {name, ": queued beat not shown"});
      check(dropped_seen == drops + 1 + 2 * round, {name, ": queued beat dropped"});
      finish_walk(6'h23, PAGE_A, 16'h000a, PCID_A, {name, ": new walk ends"});
      if (round == 1) begin
        offer(3, 4'd3, PAGE_A, 16'h000a, PCID_A, 2'd0);
        expect_request(6'h33, PAGE_A, 3'd4, 40'd0, 1'b0, {name, ": walk 33 again"});
        finish_walk(6'h33, PAGE_A, 16'h000a, PCID_A, {name, ": walk 33 ends"});
      end
    end

    // A beat taken at the edge at which its walk is loaded for the port is
    // dropped, and one taken at the next edge is the walk's. Walk 23 waits
    // behind walk 33, which the walker takes one edge before that load.
    for (int round = 0; round < 2; round++) begin
      name = round ? "loading edge after poison" : "loading edge";
      if (round == 1) begin
        offer(2, 4'd3, PAGE_A, 16'h000b, PCID_A, 2'd0);
        expect_request(6'h23, PAGE_A, 3'd4, 40'd0, 1'b0, name);
        invalidate(2'd1, 16'h000b, 40'd0, sweep_cycles);
        send_beat(6'h23, 3'd0, final_beat(PAGE_A, 16'h000b, PCID_A, 40'h23));
        expect_final(6'h23, 2'd0, final_beat(PAGE_A, 16'h000b, PCID_A, 40'h23), 1'b1, {name, ": poisoned final"});
      end
      walk_req_ready = 1'b0;
      offer(3, 4'd3, PAGE_A, 16'h000b, PCID_A, 2'd0);
      offer(2, 4'd3, PAGE_A, 16'h000b, PCID_A, 2'd0);
      tick(20);
      drops = dropped_seen;
      walk_req_ready = 1'b1;
      @(negedge clk);
      walk_fill_valid = 1'b1;
      walk_fill_id = 6'h23;
      walk_fill_kind = 3'd3;
      walk_fill_data = stage2_beat(TABLE_1, 16'h000b, HOST_1 + 40'd7, 2'd0);
      @(negedge clk);
      check(walk_req_valid && walk_req_id == 6'h23, {name, ": walk 23 offered from the next edge"});
      walk_fill_data = stage2_beat(TABLE_2, 16'h000b, HOST_1 + 40'd8, 2'd0);
      @(negedge clk);
      walk_fill_valid = 1'b0;
      tick(8);
      check(dropped_seen == drops + 1, {name, ": only the beat at the loading edge dropped"});
      expect_request(6'h33, PAGE_A, 3'd4, 40'd0, 1'b0, {name, ": walk 33"});
      expect_request(6'h23, PAGE_A, 3'd4, 40'd0, 1'b0, {name, ": walk 23"});
      finish_walk(6'h33, PAGE_A, 16'h000b, PCID_A, {name, ": walk 33 ends"});
      finish_walk(6'h23, PAGE_A, 16'h000b, PCID_A, {name, ": walk 23 ends"});
    end

    // A beat taken after its walk's poisoned final beat, one or two edges
    // later, belongs to no walk: the walk owns no beat from the final beat's
    // slot until it is issued again. The late beat is dropped and counted
    // whatever its kind, writes nothing, and the walk issued again ends on
    // its own final beat.
    for (int round = 0; round < 8; round++) begin
      logic [2:0] late_kind;
      logic [127:0] late_data;
      int late_gap;
      late_kind = (round < 4) ? 3'd0 : (round < 6) ? 3'd3 : 3'd4;
      late_gap = 1 + round % 2;
      case (late_kind)
        3'd3: name = "stage-two";
        3'd4: name = "partial-walk";
        default: name = "final";
      endcase
      name = $sformatf("late %s beat %0d edges after a poisoned final, invalidation kind %0d",
                       name, late_gap, (round % 4 < 2) ? 0 : 1);
      case (late_kind)
        3'd3: late_data = stage2_beat(TABLE_3, 16'h000c, 40'h65_6565_6565, 2'd0);
        3'd4: late_data = partial_beat(PAGE_A_NEAR, 3'd1, 16'h000c, PCID_A, TABLE_3);
        default: late_data = final_beat(PAGE_A_NEAR, 16'h000c, PCID_A, 40'hc0_0000_6565);
      endcase
      offer(0, 4'd0, PAGE_A_NEAR, 16'h000c, PCID_A, 2'd0);
      expect_request(6'h00, PAGE_A_NEAR, 3'd4, 40'd0, 1'b0, {name, ": walk"});
      invalidate((round % 4 < 2) ? 2'd0 : 2'd1, 16'h000c, 40'd0, sweep_cycles);
      drops = dropped_seen;
      tick(2);
      check(walk_fill_ready_q, {name, ": ready before the beats"});
      walk_fill_valid = 1'b1;
      walk_fill_id = 6'h00;
      walk_fill_kind = 3'd0;
      walk_fill_data = final_beat(PAGE_A_NEAR, 16'h000c, PCID_A, 40'h00000_0f00);
      if (late_gap == 2) begin
        @(negedge clk);
        walk_fill_valid = 1'b0;
      end
      @(negedge clk);
      walk_fill_valid = 1'b1;
      walk_fill_kind = late_kind;
      walk_fill_data = late_data;
      @(negedge clk);
      walk_fill_valid = 1'b0;
      expect_final(6'h00, 2'd0, final_beat(PAGE_A_NEAR, 16'h000c, PCID_A, 40'h00000_0f00), 1'b1,
                   {name, ": poisoned final"});
      tick(8);
      check(finals.size() == 0, {name, ": late beat not shown"});
      check(dropped_seen == drops + 2, {name, ": poisoned final and late beat counted"});
      offer(0, 4'd0, PAGE_A_NEAR, 16'h000c, PCID_A, 2'd0);
      expect_request(6'h00, PAGE_A_NEAR, 3'd4, 40'd0, 1'b0, {name, ": walk issued again from the root"});
      finish_walk(6'h00, PAGE_A_NEAR, 16'h000c, PCID_A, {name, ": walk issued again ends"});
      if (late_kind == 3'd4) begin
        offer(0, 4'd1, PAGE_A_NEAR, 16'h000c, PCID_A, 2'd0);
        expect_request(6'h01, PAGE_A_NEAR, 3'd4, 40'd0, 1'b0, {name, ": no pointer written"});
        finish_walk(6'h01, PAGE_A_NEAR, 16'h000c, PCID_A, {name, ": pointer check ends"});
      end
    end

    // Invalidate all, then reset: nothing outstanding survives
    invalidate(2'd0, 16'h0000, 40'd0, sweep_cycles);
    check(sweep_cycles <= 3, "all: done at once");
    send_beat(6'h14, 3'd0, final_beat(PAGE_A_NEAR, 16'h0009, PCID_A, 40'h1));
    expect_final(6'h14, 2'd0, final_beat(PAGE_A_NEAR, 16'h0009, PCID_A, 40'h1), 1'b1, "all: poisoned");
    offer(1, 4'd4, PAGE_A_NEAR, 16'h0009, PCID_A, 2'd0);
    expect_request(6'h14, PAGE_A_NEAR, 3'd4, 40'd0, 1'b0, "all: arrays empty");
    @(negedge clk);
    rst_n = 1'b0;
    tick(3);
    rst_n = 1'b1;
    tick(2);
    drops = dropped_seen;
    send_beat(6'h14, 3'd0, final_beat(PAGE_A_NEAR, 16'h0009, PCID_A, 40'h1));
    tick(4);
    check(dropped_seen == drops + 1 && finals.size() == 0, "reset: walk table cleared");
    check(!inv_hold && !walk_req_valid, "reset: idle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
