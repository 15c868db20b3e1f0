`timescale 1ns/1ps
// Self-checking top-level testbench of stlb
module stlb_tb;
  import stlb_tb_pkg::*;

  // Walker page modes
  localparam byte MODE_G2M_H2M = 1;
  localparam byte MODE_G2M_H4K = 2;
  localparam byte MODE_G1G_H2M = 3;
  localparam byte MODE_G1G_H4K = 4;

  // Address spaces
  localparam logic [15:0] VM_A = 16'h00A1;
  localparam logic [15:0] VM_B = 16'h00B2;
  localparam logic [15:0] VM_C = 16'h00C3;
  localparam logic [15:0] VM_D = 16'h00D4;
  localparam logic [15:0] VM_E = 16'h00E5;
  localparam logic [15:0] VM_F = 16'h00F6;
  localparam logic [11:0] PC_1 = 12'h011;
  localparam logic [11:0] PC_2 = 12'h022;
  localparam logic [11:0] PC_3 = 12'h033;

  localparam logic [1:0] LOAD = 2'd0;
  localparam logic [1:0] STORE = 2'd1;
  localparam logic [1:0] FETCH = 2'd2;

  // Clocks and resets
  real period_ns;
  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  longint cycle;

  // Ports
  logic scan_en;
  logic scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic lkp_valid;
  logic lkp_ready;
  logic [5:0] lkp_id;
  logic [47:12] lkp_gva;
  logic [15:0] lkp_vmid;
  logic [11:0] lkp_pcid;
  logic [1:0] lkp_acc;

  logic rsp_valid;
  logic [5:0] rsp_id;
  logic rsp_hit;
  logic rsp_fault;
  logic [39:0] rsp_frame;
  logic [3:0] rsp_perm;
  logic rsp_size;

  logic walk_req_valid;
  logic walk_req_ready;
  logic [5:0] walk_req_id;
  logic [47:12] walk_req_gva;
  logic [15:0] walk_req_vmid;
  logic [11:0] walk_req_pcid;
  logic [1:0] walk_req_acc;
  logic [2:0] walk_req_level;
  logic [39:0] walk_req_ptr;
  logic walk_req_ptr_host;
  logic walk_fill_valid;
  logic walk_fill_ready;
  logic [5:0] walk_fill_id;
  logic [2:0] walk_fill_kind;
  logic [127:0] walk_fill_data;

  logic inv_valid;
  logic inv_ready;
  logic [1:0] inv_kind;
  logic [15:0] inv_vmid;
  logic [11:0] inv_pcid;
  logic [51:12] inv_addr;
  logic inv_done;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  stlb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_id(lkp_id),
    .lkp_gva(lkp_gva),
    .lkp_vmid(lkp_vmid),
    .lkp_pcid(lkp_pcid),
    .lkp_acc(lkp_acc),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_hit(rsp_hit),
    .rsp_fault(rsp_fault),
    .rsp_frame(rsp_frame),
    .rsp_perm(rsp_perm),
    .rsp_size(rsp_size),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_id(walk_req_id),
    .walk_req_gva(walk_req_gva),
    .walk_req_vmid(walk_req_vmid),
    .walk_req_pcid(walk_req_pcid),
    .walk_req_acc(walk_req_acc),
    .walk_req_level(walk_req_level),
    .walk_req_ptr(walk_req_ptr),
    .walk_req_ptr_host(walk_req_ptr_host),
    .walk_fill_valid(walk_fill_valid),
    .walk_fill_ready(walk_fill_ready),
    .walk_fill_id(walk_fill_id),
    .walk_fill_kind(walk_fill_kind),
    .walk_fill_data(walk_fill_data),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_kind(inv_kind),
    .inv_vmid(inv_vmid),
    .inv_pcid(inv_pcid),
    .inv_addr(inv_addr),
    .inv_done(inv_done),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  stlb_lookup_driver lkp (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cycle(cycle),
    .lkp_ready(lkp_ready),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .lkp_valid(lkp_valid),
    .lkp_id(lkp_id),
    .lkp_gva(lkp_gva),
    .lkp_vmid(lkp_vmid),
    .lkp_pcid(lkp_pcid),
    .lkp_acc(lkp_acc)
  );

  stlb_walker_model walker (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cycle(cycle),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_id(walk_req_id),
    .walk_req_gva(walk_req_gva),
    .walk_req_vmid(walk_req_vmid),
    .walk_req_pcid(walk_req_pcid),
    .walk_req_acc(walk_req_acc),
    .walk_req_level(walk_req_level),
    .walk_req_ptr(walk_req_ptr),
    .walk_req_ptr_host(walk_req_ptr_host),
    .walk_fill_valid(walk_fill_valid),
    .walk_fill_ready(walk_fill_ready),
    .walk_fill_id(walk_fill_id),
    .walk_fill_kind(walk_fill_kind),
    .walk_fill_data(walk_fill_data)
  );

  stlb_inv_driver inv (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .inv_ready(inv_ready),
    .inv_done(inv_done),
    .inv_valid(inv_valid),
    .inv_kind(inv_kind),
    .inv_vmid(inv_vmid),
    .inv_pcid(inv_pcid),
    .inv_addr(inv_addr)
  );

  stlb_apb_master apb (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  stlb_ref_model ref_model (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cycle(cycle),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_id(lkp_id),
    .lkp_gva(lkp_gva),
    .lkp_vmid(lkp_vmid),
    .lkp_pcid(lkp_pcid),
    .lkp_acc(lkp_acc),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_hit(rsp_hit),
    .rsp_fault(rsp_fault),
    .rsp_frame(rsp_frame),
    .rsp_perm(rsp_perm),
    .rsp_size(rsp_size),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_id(walk_req_id),
    .walk_req_gva(walk_req_gva),
    .walk_req_vmid(walk_req_vmid),
    .walk_req_pcid(walk_req_pcid),
    .walk_req_acc(walk_req_acc),
    .walk_req_level(walk_req_level),
    .walk_req_ptr(walk_req_ptr),
    .walk_req_ptr_host(walk_req_ptr_host),
    .walk_fill_valid(walk_fill_valid),
    .walk_fill_ready(walk_fill_ready),
    .walk_fill_id(walk_fill_id),
    .walk_fill_kind(walk_fill_kind),
    .walk_fill_data(walk_fill_data),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_kind(inv_kind),
    .inv_vmid(inv_vmid),
    .inv_pcid(inv_pcid),
    .inv_addr(inv_addr),
    .inv_done(inv_done)
  );

  // Run state
  string test_name;
  longint seed_value;
  longint rng;
  longint cycle_limit;
  int bench_errors;

  function automatic void fail(string msg);
    bench_errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", msg, cycle, $realtime);
    $error("%s", msg);
  endfunction

  function automatic int unsigned random(int unsigned range);
    rng = mix64(rng);
    return int'(rng[31:0] % range);
  endfunction

  function automatic logic [47:12] page(logic [11:0] space, int n);
    return {space, n[23:0]};
  endfunction

  // Clocks, with apb_clk offset so that its edges drift against the core edges
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  initial cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(posedge core_clk)
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog, test %s still running at cycle %0d", test_name, cycle);
      $error("watchdog");
      $finish;
    end

  // Helpers
  task automatic tick(int n = 1);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic lookup(logic [47:12] gva, logic [15:0] vmid, logic [11:0] pcid, logic [1:0] acc = LOAD);
    lkp.push(gva, vmid, pcid, acc);
  endtask

  function automatic bit quiet();
    return lkp.waiting() == 0 && ref_model.pending_count == 0 && inv.waiting() == 0 &&
           ref_model.invs_in_progress() == 0;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      tick();
      waited++;
    end
    if (!quiet())
      fail($sformatf("%s: %0d lookups unanswered, %0d invalidations unfinished after %0d cycles",
                     what, ref_model.pending_count + lkp.waiting(), ref_model.invs_in_progress() + inv.waiting(), limit));
  endtask

  task automatic wait_walks(int count, int limit, string what);
    int waited;
    waited = 0;
    while (ref_model.walks_outstanding() < count && waited < limit) begin
      tick();
      waited++;
    end
    if (ref_model.walks_outstanding() < count)
      fail($sformatf("%s: %0d walks outstanding, expected %0d", what, ref_model.walks_outstanding(), count));
  endtask

  task automatic wait_accepted_invs(longint count, int limit);
    int waited;
    waited = 0;
    while (inv.accepted < count && waited < limit) begin
      tick();
      waited++;
    end
    if (inv.accepted < count)
      fail("invalidation not accepted");
  endtask

  task automatic invalidate(logic [1:0] kind, logic [15:0] vmid, logic [11:0] pcid, logic [51:12] addr);
    inv.push(kind, vmid, pcid, addr);
  endtask

  task automatic invalidate_wait(logic [1:0] kind, logic [15:0] vmid, logic [11:0] pcid, logic [51:12] addr);
    inv.push(kind, vmid, pcid, addr);
    wait_quiet(2000, "invalidation");
  endtask

  // Core reset held low across a number of core_clk edges
  task automatic pulse_core_reset(int edges);
    @(posedge core_clk);
    #(period_ns * 0.37);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_invs(int limit, string what);
    int waited;
    waited = 0;
    while ((inv.waiting() != 0 || ref_model.invs_in_progress() != 0) && waited < limit) begin
      tick();
      waited++;
    end
    if (inv.waiting() != 0 || ref_model.invs_in_progress() != 0)
      fail($sformatf("%s: not done after %0d cycles", what, limit));
  endtask

  task automatic apb_transfer(logic [11:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int target;
    int waited;
    while (apb.busy())
      @(posedge apb_clk);
    target = apb.completed + 1;
    apb.start(addr, write, wdata);
    waited = 0;
    while (apb.completed < target && waited < 200) begin
      @(posedge apb_clk);
      waited++;
    end
    if (apb.completed < target)
      fail($sformatf("APB transfer to %h not completed", addr));
    #0.01;
    rdata = apb.read_data;
    error = apb.slave_error;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    apb_transfer(addr, 1'b0, '0, data, error);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_transfer(addr, 1'b1, data, unused, error);
  endtask

  task automatic expect_register(logic [11:0] addr, longint expected, string name);
    logic [31:0] data;
    bit error;
    apb_read(addr, data, error);
    if (error)
      fail($sformatf("read of %s completed with pslverr", name));
    else if (data != 32'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, data, 32'(expected)));
    else
      $display("  %s = %0d", name, data);
  endtask

  // DROPPED counts the beats that the model drops for sure, and may count
  // those taken while an invalidation that poisons their walk could still meet
  // them in the block
  task automatic check_dropped();
    logic [31:0] dropped;
    bit error;
    apb_read(REG_DROPPED, dropped, error);
    if (error)
      fail("read of DROPPED completed with pslverr");
    else if (dropped < ref_model.exp_dropped || dropped > ref_model.exp_dropped + ref_model.dropped_doubt)
      fail($sformatf("DROPPED reads %0d, expected %0d and at most %0d more", dropped, ref_model.exp_dropped, ref_model.dropped_doubt));
    else
      $display("  DROPPED = %0d (%0d in doubt)", dropped, ref_model.dropped_doubt);
  endtask

  // Counters against the bench's own counts at a quiet point. Every miss
  // allocates an entry, which walks, or merges, or parks and is replayed, when
  // it may also hit. A poisoned final beat makes its walk go out again. So
  // MERGES is the misses less the walks that were not issued again, less at
  // most one for each replay.
  task automatic check_counters();
    logic [31:0] replays;
    logic [31:0] merges;
    longint most;
    bit error;
    tick(4);
    expect_register(REG_LOOKUPS, ref_model.exp_lookups, "LOOKUPS");
    expect_register(REG_HITS_4K, ref_model.exp_hits_4k, "HITS_4K");
    expect_register(REG_HITS_2M, ref_model.exp_hits_2m, "HITS_2M");
    expect_register(REG_MISSES, ref_model.exp_misses, "MISSES");
    expect_register(REG_WALKS, ref_model.exp_walks, "WALKS");
    check_dropped();
    apb_read(REG_REPLAYS, replays, error);
    apb_read(REG_MERGES, merges, error);
    most = ref_model.exp_misses - (ref_model.exp_walks - ref_model.reissues);
    if (error || merges > most + ref_model.reissue_doubt || merges + replays < most)
      fail($sformatf("MERGES reads %0d with REPLAYS %0d, expected %0d (%0d more with doubtful beats) less at most the replays",
                     merges, replays, most, ref_model.reissue_doubt));
    else
      $display("  MERGES = %0d, REPLAYS = %0d", merges, replays);
    expect_register(REG_PARITY, 0, "PARITY");
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!lkp_ready && waited < limit) begin
      tick();
      waited++;
    end
    if (!lkp_ready)
      fail("lkp_ready not high after reset");
  endtask

  function automatic response_t last_response(logic [47:12] gva, logic [1:0] acc);
    response_t r;
    r.hit = 1'b0;
    r.fault = 1'b0;
    r.size = 1'b0;
    r.cycle = -1;
    foreach (ref_model.response_log[i])
      if (ref_model.response_log[i].lookup.gva == gva && ref_model.response_log[i].lookup.acc == acc)
        r = ref_model.response_log[i];
    if (r.cycle < 0)
      fail($sformatf("no response for page %h", gva));
    return r;
  endfunction

  // Walker settings
  task automatic walker_latency(int low, int high);
    walker.latency_min = low;
    walker.latency_max = high;
  endtask

  task automatic walker_beats(int partial_pct, int stage2_pct);
    walker.partial_pct = partial_pct;
    walker.stage2_pct = stage2_pct;
  endtask

  // Lookups of a set of pages
  task automatic lookup_all(ref lookup_t pages [$]);
    foreach (pages[i])
      lookup(pages[i].gva, pages[i].vmid, pages[i].pcid, pages[i].acc);
  endtask

  function automatic lookup_t entry(logic [47:12] gva, logic [15:0] vmid, logic [11:0] pcid, logic [1:0] acc = LOAD);
    lookup_t l;
    l.gva = gva;
    l.vmid = vmid;
    l.pcid = pcid;
    l.acc = acc;
    return l;
  endfunction

  // Throughput: lookups accepted over cycles, with lkp_valid held high. A lookup to a
  // fresh page is sent whenever the walks so far, counting misses of warm pages that
  // were evicted, fall behind one for every fresh_every lookups.
  task automatic measure_stream(int warm_pages, int fresh_every, bit two_mb, int cycles, int window_start,
                                int window_cycles, output real per_cycle);
    longint fresh_count;
    longint fresh_start;
    longint count_start;
    longint idle_start;
    longint walks_start;
    longint idle;
    int evicted;
    int scanned;
    int n;
    fresh_count = 0;
    fresh_start = 0;
    evicted = 0;
    scanned = ref_model.walk_log.size();
    n = 0;
    count_start = 0;
    idle_start = 0;
    walks_start = 0;
    for (int c = 0; c < cycles; c++) begin
      while (scanned < ref_model.walk_log.size()) begin
        if (ref_model.walk_log[scanned].gva[47:36] == (two_mb ? 12'h030 : 12'h010))
          evicted++;
        scanned++;
      end
      while (lkp.waiting() < 3) begin
        logic [47:12] gva;
        if ((fresh_count + evicted) * fresh_every < n) begin
          gva = two_mb ? {12'h040, 15'(fresh_start + fresh_count), 9'(random(512))} : page(12'h020, int'(fresh_start + fresh_count));
          fresh_count++;
        end else begin
          int k;
          k = random(warm_pages);
          gva = two_mb ? {12'h030, 15'(k), 9'(random(512))} : page(12'h010, k);
        end
        lookup(gva, (gva[14] ? VM_B : VM_A), PC_1, 2'(random(3)));
        n++;
      end
      if (c == window_start) begin
        n = 0;
        fresh_start = fresh_count;
        fresh_count = 0;
        evicted = 0;
        count_start = lkp.accepted;
        idle_start = lkp.idle_cycles;
        walks_start = ref_model.exp_walks;
      end
      if (c == window_start + window_cycles) begin
        per_cycle = real'(lkp.accepted - count_start) / real'(window_cycles);
        idle = lkp.idle_cycles - idle_start;
        $display("  window of %0d cycles: %0d lookups, %0d walks; %0d lookups sent, %0d fresh, %0d walks of evicted pages",
                 window_cycles, lkp.accepted - count_start, ref_model.exp_walks - walks_start, n, fresh_count, evicted);
        if (idle != 0)
          $display("  note: lkp_valid was low for %0d cycles of the window", idle);
      end
      tick();
    end
  endtask

  // Workload
  task automatic test_workload(bit two_mb);
    real per_cycle;
    walker_latency(30, 60);
    walker_beats(30, 30);
    if (two_mb)
      walker.default_mode = MODE_G2M_H2M;

    // Warm set
    for (int k = 0; k < (two_mb ? 64 : 512); k++) begin
      logic [47:12] gva;
      gva = two_mb ? {12'h030, 15'(k), 9'(random(512))} : page(12'h010, k);
      lookup(gva, (gva[14] ? VM_B : VM_A), PC_1, LOAD);
    end
    wait_quiet(20000, "warm-up");

    measure_stream(two_mb ? 64 : 512, 15, two_mb, 12000, 1000, 10000, per_cycle);
    wait_quiet(5000, "workload");
    if (two_mb) begin
      $display("FIGURE lookups_per_cycle_2m %0.4f", per_cycle);
      if (per_cycle < 0.9)
        fail($sformatf("%0.4f lookups per cycle with 2 MB fills, below 0.9", per_cycle));
    end else begin
      $display("FIGURE lookups_per_cycle %0.4f", per_cycle);
      if (per_cycle < 0.9)
        fail($sformatf("%0.4f lookups per cycle, below 0.9", per_cycle));
    end
    if (ref_model.max_hit_latency > 7)
      fail($sformatf("hit latency %0d above 7", ref_model.max_hit_latency));
    $display("  %0d responses, %0d hits, %0d walks", ref_model.responses, ref_model.hit_responses, ref_model.exp_walks);
  endtask

  // Stride: every miss in one bank, slow walker
  task automatic test_stride();
    longint first;
    longint last;
    longint count;
    real per_cycle;
    walker_latency(100, 140);
    count = lkp.accepted;
    first = cycle;
    for (int pass = 0; pass < 4; pass++)
      for (int k = 0; k < 192; k++)
        lookup(page(12'h050, 4 * k), VM_A, PC_1, LOAD);
    wait_quiet(40000, "stride");
    last = lkp.last_accept;
    count = lkp.accepted - count;
    per_cycle = real'(count) / real'(last - first + 1);
    $display("FIGURE stride_lookups_per_cycle %0.4f", per_cycle);
    $display("  %0d lookups answered, %0d walks", count, ref_model.exp_walks);
    if (count != 768)
      fail($sformatf("%0d of 768 lookups accepted", count));

    // Eight misses to each bank with the beats held: seven take the entries and
    // one parks, so REPLAYS must rise by exactly four once the walks return
    begin
      logic [31:0] replays_before;
      logic [31:0] replays_after;
      bit error;
      apb_read(REG_REPLAYS, replays_before, error);
      walker_latency(10, 20);
      walker.hold = 1'b1;
      for (int k = 0; k < 8; k++)
        for (int bank = 0; bank < 4; bank++)
          lookup(page(12'h051, 4 * k + bank), VM_A, PC_1, LOAD);
      wait_walks(28, 1000, "walks of full miss queues");
      tick(30);
      if (ref_model.walks_outstanding() != 28)
        fail($sformatf("%0d walks with every miss queue full, expected 28", ref_model.walks_outstanding()));
      walker.hold = 1'b0;
      wait_quiet(3000, "parked misses");
      apb_read(REG_REPLAYS, replays_after, error);
      if (replays_after - replays_before != 4)
        fail($sformatf("REPLAYS rose by %0d for four parked misses", replays_after - replays_before));
      else
        $display("  REPLAYS rose by 4 for four parked misses");
    end
  endtask

  // Invalidation of each kind between lookup passes
  task automatic test_invalidate();
    lookup_t pages [$];
    logic [39:0] table_frame;
    walker_latency(10, 30);
    walker_beats(100, 100);
    for (int k = 0; k < 48; k++)
      pages.push_back(entry(page(12'h061, 5 * k + 3), VM_A, PC_1));
    for (int j = 0; j < 8; j++) begin
      walker.mode_2m[{VM_A, PC_1, {12'h062, 15'(j)}}] = MODE_G2M_H2M;
      pages.push_back(entry({12'h062, 15'(j), 9'(random(512))}, VM_A, PC_1));
      pages.push_back(entry({12'h062, 15'(j), 9'(random(512))}, VM_A, PC_1));
    end
    for (int k = 0; k < 32; k++)
      pages.push_back(entry(page(12'h061, 5 * k + 3), VM_B, PC_2));
    lookup_all(pages);
    wait_quiet(5000, "fill");
    lookup_all(pages);
    wait_quiet(5000, "hit pass");

    // One 4 KB page
    walker.version_page[{VM_A, PC_1, pages[3].gva}] = 1;
    lookup_all(pages);
    invalidate(INV_ADDR, VM_A, PC_1, {4'h0, pages[3].gva});
    lookup_all(pages);
    wait_quiet(5000, "address invalidation");
    lookup_all(pages);
    wait_quiet(5000, "pass after address invalidation");

    // One 2 MB page, named by another 4 KB page in it
    walker.version_2m[{VM_A, PC_1, {12'h062, 15'd2}}] = 1;
    invalidate(INV_ADDR, VM_A, PC_1, {4'h0, 12'h062, 15'd2, 9'h1F3});
    lookup_all(pages);
    wait_quiet(5000, "2 MB address invalidation");
    lookup_all(pages);
    wait_quiet(5000, "pass after 2 MB invalidation");

    // Guest physical address of a table
    table_frame = walker.table_gpa(VM_A, PC_1, pages[0].gva, 3'd1);
    walker.version_stage2[VM_A] = 1;
    walker.version_vmid[VM_A] = 1;
    lookup_all(pages);
    invalidate(INV_GPA, VM_A, '0, table_frame);
    lookup_all(pages);
    wait_quiet(5000, "guest physical invalidation");
    lookup_all(pages);
    wait_quiet(5000, "pass after guest physical invalidation");

    // VMID flushes, under traffic
    for (int round = 0; round < 3; round++) begin
      walker.version_vmid[VM_A] = 2 + round;
      walker.version_table[VM_A] = 1 + round;
      walker.version_stage2[VM_A] = 2 + round;
      lookup_all(pages);
      invalidate(INV_VMID, VM_A, '0, '0);
      lookup_all(pages);
      wait_quiet(5000, "VMID invalidation");
      lookup_all(pages);
      wait_quiet(5000, "pass after VMID invalidation");
    end
    walker.version_vmid[VM_B] = 1;
    invalidate(INV_VMID, VM_B, '0, '0);
    lookup_all(pages);
    wait_quiet(5000, "VMID invalidation of the second VMID");

    // Everything
    walker.version_vmid[VM_A] = 10;
    walker.version_vmid[VM_B] = 10;
    walker.version_table[VM_A] = 10;
    walker.version_stage2[VM_B] = 10;
    lookup_all(pages);
    invalidate(INV_ALL, '0, '0, '0);
    lookup_all(pages);
    wait_quiet(5000, "invalidation of all");
    lookup_all(pages);
    wait_quiet(5000, "pass after invalidation of all");
    if (ref_model.vmid_flushes < 4)
      fail("fewer than four VMID flushes completed");

    // Pieces of a guest 2 MB page set the large-page flag of every bank, so
    // an address invalidation sweeps every set. The contract would let the
    // sweep remove more, but we hold it to the specification here: entries
    // of other pages and PCIDs must still hit.
    begin
      lookup_t swept [$];
      logic [47:12] target;
      longint since;
      walker.mode_2m[{VM_A, PC_1, {12'h063, 15'd5}}] = MODE_G2M_H4K;
      for (int bank = 0; bank < 4; bank++)
        swept.push_back(entry({12'h063, 15'd5, 9'(bank)}, VM_A, PC_1));
      for (int k = 0; k < 16; k++)
        swept.push_back(entry(page(12'h061, 5 * k + 3), VM_A, PC_3));
      for (int k = 0; k < 48; k++)
        swept.push_back(pages[k]);
      lookup_all(swept);
      wait_quiet(5000, "entries for a swept address invalidation");
      target = pages[7].gva;
      walker.version_page[{VM_A, PC_1, target}] = 1;
      invalidate_wait(INV_ADDR, VM_A, PC_1, {4'h0, target});
      since = cycle;
      lookup_all(swept);
      wait_quiet(5000, "lookups after a swept address invalidation");
      foreach (ref_model.response_log[i])
        if (ref_model.response_log[i].accepted >= since && !ref_model.response_log[i].hit &&
            !(ref_model.response_log[i].lookup.gva == target && ref_model.response_log[i].lookup.pcid == PC_1))
          fail($sformatf("page %h PCID %h missed after an address invalidation of page %h that swept its bank",
                         ref_model.response_log[i].lookup.gva, ref_model.response_log[i].lookup.pcid, target));
      invalidate_wait(INV_ALL, '0, '0, '0);
    end

    // Three level-1 pointers for each of the 64 partial-walk rows, so that
    // both entries and the victim of every row are used, then an address
    // invalidation. Its inv_done waits for the sweep of the rows, so walks
    // started at once, last row first, must not use an old pointer.
    walker_beats(100, 0);
    for (int pass = 0; pass < 2; pass++) begin
      for (int region = 0; region < 3; region++)
        for (int row = 0; row < 64; row++)
          lookup({18'h0_0311, 3'(region), 6'(row), 9'(pass * 64 + row)}, VM_C, PC_2, LOAD);
      wait_quiet(5000, "pointers in every partial-walk row");
      walker.version_table[VM_C] = pass + 1;
      invalidate(INV_ADDR, VM_C, PC_2, {4'h0, page(12'h061, 3)});
      wait_accepted_invs(inv.accepted + 1, 200);
      for (int region = 2; region >= 0; region--)
        for (int row = 63; row >= 0; row--)
          lookup({18'h0_0311, 3'(region), 6'(row), 9'(pass * 64 + row + 256)}, VM_C, PC_2, LOAD);
      wait_quiet(5000, "walks after the partial-walk sweep");
    end
  endtask

  // Invalidations against walks in flight
  task automatic test_inv_walks();
    lookup_t pages [$];
    lookup_t pieces [$];
    int host_walks;
    walker_latency(5, 12);
    walker_beats(100, 100);

    // Walks in flight, beats held, mappings changed, then each kind
    for (int kind = 0; kind < 4; kind++) begin
      logic [39:0] table_frame;
      pages.delete();
      pages.push_back(entry(page(12'h080, 16 * kind + 0), VM_C, PC_1));
      pages.push_back(entry(page(12'h080, 16 * kind + 5), VM_C, PC_1));
      pages.push_back(entry(page(12'h080, 16 * kind + 10), VM_C, PC_1));
      walker.mode_2m[{VM_C, PC_1, {12'h081, 15'(kind)}}] = MODE_G2M_H2M;
      pages.push_back(entry({12'h081, 15'(kind), 9'(kind * 8 + 3)}, VM_C, PC_1));
      table_frame = walker.table_gpa(VM_C, PC_1, pages[0].gva, 3'd1);
      walker.hold = 1'b1;
      lookup_all(pages);
      lookup_all(pages);
      wait_walks(4, 500, "walks before invalidation");
      walker.version_vmid[VM_C] = kind + 1;
      walker.version_table[VM_C] = kind + 1;
      walker.version_stage2[VM_C] = kind + 1;
      case (kind)
        0: invalidate(INV_ALL, '0, '0, '0);
        1: invalidate(INV_VMID, VM_C, '0, '0);
        2: invalidate(INV_ADDR, VM_C, PC_1, {4'h0, pages[0].gva});
        default: invalidate(INV_GPA, VM_C, '0, table_frame);
      endcase
      wait_accepted_invs(inv.accepted + 1, 500);
      if (kind == 1 || kind == 3)
        while (ref_model.invs_in_progress() != 0)
          tick();
      walker.hold = 1'b0;
      wait_quiet(5000, "walks across an invalidation");
      lookup_all(pages);
      wait_quiet(5000, "pass after walks across an invalidation");
    end

    // 4 KB pieces of one guest 2 MB page in all four banks
    walker.mode_2m[{VM_D, PC_1, {12'h090, 15'd17}}] = MODE_G2M_H4K;
    pieces.push_back(entry({12'h090, 15'd17, 9'd0}, VM_D, PC_1));
    pieces.push_back(entry({12'h090, 15'd17, 9'd1}, VM_D, PC_1));
    pieces.push_back(entry({12'h090, 15'd17, 9'd2}, VM_D, PC_1));
    pieces.push_back(entry({12'h090, 15'd17, 9'd3}, VM_D, PC_1));
    pieces.push_back(entry({12'h090, 15'd17, 9'd70}, VM_D, PC_1));
    pieces.push_back(entry({12'h090, 15'd17, 9'd133}, VM_D, PC_1));
    pieces.push_back(entry({12'h090, 15'd17, 9'd302}, VM_D, PC_1));
    pieces.push_back(entry({12'h090, 15'd17, 9'd511}, VM_D, PC_1));
    lookup_all(pieces);
    wait_quiet(3000, "2 MB guest page pieces");
    lookup_all(pieces);
    wait_quiet(3000, "2 MB guest page pieces hit");
    walker.version_2m[{VM_D, PC_1, {12'h090, 15'd17}}] = 1;
    invalidate_wait(INV_ADDR, VM_D, PC_1, {4'h0, 12'h090, 15'd17, 9'd400});
    lookup_all(pieces);
    wait_quiet(3000, "2 MB guest page pieces after invalidation");

    // 2 MB pieces of one guest 1 GB page, and 4 KB pieces of another
    walker.mode_1g[{VM_D, PC_2, 18'h00245}] = MODE_G1G_H2M;
    walker.mode_1g[{VM_D, PC_3, 18'h00246}] = MODE_G1G_H4K;
    pieces.delete();
    for (int j = 0; j < 8; j++)
      pieces.push_back(entry({18'h00245, 9'(j * 9 + 1), 9'(random(512))}, VM_D, PC_2));
    for (int j = 0; j < 8; j++)
      pieces.push_back(entry({18'h00246, 9'(j * 37), 9'(j)}, VM_D, PC_3));
    lookup_all(pieces);
    wait_quiet(3000, "1 GB guest page pieces");
    lookup_all(pieces);
    wait_quiet(3000, "1 GB guest page pieces hit");
    walker.version_1g[{VM_D, PC_2, 18'h00245}] = 1;
    walker.version_1g[{VM_D, PC_3, 18'h00246}] = 1;
    invalidate_wait(INV_ADDR, VM_D, PC_2, {4'h0, 18'h00245, 9'd300, 9'd5});
    invalidate_wait(INV_ADDR, VM_D, PC_3, {4'h0, 18'h00246, 9'd300, 9'd5});
    lookup_all(pieces);
    wait_quiet(3000, "1 GB guest page pieces after invalidation");

    // Stage-two pieces of one host 2 MB page
    walker.table_region[VM_E] = 40'h07_0000_0000;
    walker.host_large[{VM_E, 31'h0380_0000}] = 1'b1;
    host_walks = ref_model.host_pointer_walks;
    for (int round = 0; round < 2; round++) begin
      pages.delete();
      for (int k = 0; k < 24; k++)
        pages.push_back(entry({12'h0A0, 6'(k % 3), 9'(k), 9'(round * 40 + k)}, VM_E, PC_1));
      lookup_all(pages);
      wait_quiet(3000, "stage-two pieces");
    end
    if (ref_model.host_pointer_walks == host_walks)
      $display("  note: no walk started from a host pointer before the stage-two invalidation");
    walker.version_stage2[VM_E] = 1;
    invalidate_wait(INV_GPA, VM_E, '0, 40'h07_0000_01AB);
    walker.stage2_pct = 0;
    for (int round = 2; round < 5; round++) begin
      pages.delete();
      for (int k = 0; k < 24; k++)
        pages.push_back(entry({12'h0A0, 6'(k % 3), 9'(k), 9'(round * 40 + k)}, VM_E, PC_1));
      lookup_all(pages);
      wait_quiet(3000, "stage-two pieces after invalidation");
    end
    walker.stage2_pct = 100;

    // A stream of invalidations of one VMID against a long walk
    walker_latency(400, 400);
    ref_model.hold_possible = 1'b1;
    lookup(page(12'h0B0, 1), VM_F, PC_1, LOAD);
    wait_walks(1, 500, "long walk");
    begin
      int waited;
      longint first_inv;
      waited = 0;
      first_inv = inv.accepted;
      while (ref_model.pending_count != 0 && waited < 12000) begin
        if (inv.waiting() == 0) begin
          if (random(2) == 0)
            invalidate(INV_VMID, VM_F, '0, '0);
          else
            invalidate(INV_ADDR, VM_F, PC_1, {4'h0, page(12'h0B0, 2 + random(8))});
        end
        tick();
        waited++;
      end
      if (ref_model.pending_count != 0)
        fail("lookup still waiting under a stream of invalidations of its VMID");
      $display("  lookup answered after %0d cycles and %0d invalidations", waited, inv.accepted - first_inv);
    end
    wait_quiet(3000, "end of the invalidation stream");
    ref_model.hold_possible = 1'b0;
    walker_latency(5, 12);

    // A walk poisoned twice leaves inv_ready free, and the third poisoning holds
    // it low until the walk ends unpoisoned. The second round shows that the
    // count starts again for the next walk.
    for (int round = 0; round < 2; round++) begin
      longint since;
      longint ended;
      walker.hold = 1'b1;
      since = cycle;
      lookup(page(12'h0B1, round), VM_F, PC_1, LOAD);
      wait_walks(1, 500, "walk to be poisoned");
      for (int n = 0; n < 4; n++) begin
        int waited;
        invalidate(INV_VMID, VM_F, '0, '0);
        waited = 0;
        while ((inv.waiting() != 0 || ref_model.invs_in_progress() != 0) && waited < 600) begin
          tick();
          waited++;
        end
        if (n < 3 && waited >= 600)
          fail($sformatf("invalidation after %0d poisonings of one walk not done within 600 cycles", n));
        if (n == 3 && inv.waiting() == 0)
          fail("an invalidation was accepted after the third poisoning of a walk still outstanding");
      end
      walker.hold = 1'b0;
      wait_quiet(3000, "walk poisoned three times");
      ended = ref_model.final_beat_cycle(VM_F, page(12'h0B1, round), since);
      if (ended < 0 || ref_model.invs[ref_model.invs.size() - 1].accepted <= ended)
        fail("the fourth invalidation was accepted before the walk poisoned three times had ended unpoisoned");
    end

    // Walks on all 28 IDs are poisoned and their final beats dropped. The
    // walker then takes no offer, so the walks wait in the block to go out
    // again, and a second invalidation poisons them there. Each walk issued
    // after it must end with its first final beat, which the counters show
    // exactly, as no beat is in flight at either invalidation. The first walk
    // out again is already offered at the second invalidation, so the second
    // round starts the walks in the other order.
    begin
      bit error;
      walker_beats(0, 0);
      apb_write(REG_CLEAR, 32'h1, error);
      ref_model.clear_counters();
      for (int round = 0; round < 2; round++) begin
        longint sent;
        walker.hold = 1'b1;
        for (int n = 0; n < 28; n++)
          lookup(page(12'h0B2, 32 * round + (round == 0 ? n : 27 - n)), VM_F, PC_1, LOAD);
        wait_walks(28, 2000, "a walk on every ID");
        invalidate(INV_VMID, VM_F, '0, '0);
        wait_invs(600, "first invalidation of the walks on every ID");
        sent = walker.beats_sent;
        walker.req_ready_pct = 0;
        walker.hold = 1'b0;
        for (int waited = 0; waited < 2000 && walker.beats_sent < sent + 28; waited++)
          tick();
        if (walker.beats_sent < sent + 28)
          fail("poisoned final beats not taken");
        tick(40);
        invalidate(INV_VMID, VM_F, '0, '0);
        wait_invs(600, "invalidation of the walks waiting to go out again");
        walker.req_ready_pct = 100;
        wait_quiet(3000, "walks on every ID after two invalidations");
        if (ref_model.dropped_doubt != 0)
          $display("  note: %0d beats in doubt around the invalidations", ref_model.dropped_doubt);
        check_counters();
      end
    end
  endtask

  // Background traffic
  bit traffic_on;
  longint traffic_fresh;

  task automatic traffic(int cycles);
    for (int c = 0; c < cycles; c++) begin
      if (traffic_on && lkp.waiting() < 2) begin
        if (random(8) == 0) begin
          lookup(page(12'h0C1, traffic_fresh), VM_A, PC_1, 2'(random(3)));
          traffic_fresh++;
        end else begin
          lookup(page(12'h0C0, random(64)), VM_A, PC_1, LOAD);
        end
      end
      tick();
    end
  endtask

  task automatic warm_traffic_pages();
    for (int k = 0; k < 64; k++)
      lookup(page(12'h0C0, k), VM_A, PC_1, LOAD);
    wait_quiet(5000, "warm-up");
  endtask

  // Core reset alone, in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int stale_id;
    walker_latency(30, 80);
    traffic_fresh = 0;
    warm_traffic_pages();
    for (int round = 0; round < 2; round++) begin
      int apb_done_before;
      traffic_on = 1'b1;
      traffic(400);

      // The first reset falls in a sweep, with beats waiting in the fill queue,
      // and the second with every ready high
      if (round == 0) begin
        walker.hold = 1'b1;
        traffic(40);
        walker.hold = 1'b0;
        traffic(3);
        invalidate(INV_VMID, VM_B, '0, '0);
        wait_accepted_invs(inv.accepted + 1, 200);
        traffic(20);
        if (ref_model.invs_in_progress() == 0)
          fail("no sweep in progress at the core reset");
      end else begin
        int waited;
        waited = 0;
        while (!(lkp_ready && inv_ready && walk_fill_ready) && waited < 200) begin
          traffic(1);
          waited++;
        end
        if (!(lkp_ready && inv_ready && walk_fill_ready))
          fail("readies never high together before the core reset");
      end
      if (ref_model.walks_outstanding() == 0)
        $display("  note: no walk outstanding at the core reset");

      // APB transfer in its crossing
      apb_done_before = apb.completed;
      if (round == 0)
        apb.start(REG_LOOKUPS, 1'b0, '0);
      else
        apb.start(REG_CTRL, 1'b1, 32'h1);
      while (apb.phase != apb.ACCESS)
        @(posedge apb_clk);
      @(posedge apb_clk);
      @(negedge core_clk);
      stale_id = -1;
      for (int i = 0; i < 64; i++)
        if (ref_model.walk_out[i])
          stale_id = i;
      if (stale_id < 0)
        stale_id = 5;
      traffic_on = 1'b0;
      lkp.queue.delete();
      inv.queue.delete();
      $display("  core reset at cycle %0d with %0d walks, %0d lookups outstanding", cycle,
               ref_model.walks_outstanding(), ref_model.pending_count);

      // Assert, hold, and release with an access offered on every port
      for (int tries = 0; tries < 100; tries++) begin
        @(posedge core_clk);
        #(period_ns * 0.37);
        if (round == 0 || (lkp_ready && inv_ready && walk_fill_ready))
          break;
      end
      if (round == 1 && !(lkp_ready && inv_ready && walk_fill_ready))
        fail("readies not high together at the core reset");
      lkp.avoid_busy();
      core_rst_n = 1'b0;
      #0.02;
      if (lkp_ready || walk_fill_ready || inv_ready)
        fail("a ready is still high after core_rst_n is asserted");
      tick(6);

      // The APB transfer ends while the core domain is still in reset
      begin
        int waited;
        waited = 0;
        while (apb.busy() && waited < 100) begin
          tick();
          waited++;
        end
      end
      if (apb.busy())
        $display("  note: the APB transfer waits for the core reset to end");
      lookup(page(12'h0C2, round), VM_A, PC_1, LOAD);
      invalidate(INV_ADDR, VM_A, PC_1, {4'h0, page(12'h0C0, 3)});
      @(posedge core_clk);
      #0.1;
      core_rst_n = 1'b1;
      walker.inject(6'(stale_id), BEAT_FINAL_4K,
                    make_final(page(12'h0C2, round), VM_A, PC_1, 40'hDEAD0 + round, 4'hF, 2'd0));
      while (apb.busy())
        @(posedge apb_clk);
      if (apb.completed != apb_done_before + 1)
        fail("APB transfer across a core reset did not complete");
      else
        $display("  APB transfer across the core reset completed with pslverr %0d", apb.slave_error);
      apb_read(REG_CTRL, data, error);
      $display("  APB read from the first apb_clk cycle after release: pslverr %0d data %h", error, data);
      if (!error && data != 32'h3)
        fail($sformatf("CTRL reads %h after core reset, not 3", data));
      wait_quiet(3000, "accesses after core reset");
      lkp.clear_avoid();
      repeat (4) @(posedge apb_clk);
      expect_register(REG_CTRL, 3, "CTRL");
      expect_register(REG_LOOKUPS, ref_model.exp_lookups, "LOOKUPS");
      check_dropped();
      if (ref_model.stale_beats == 0)
        fail("the stale beat after core reset was not taken");
      warm_traffic_pages();
    end

    // A core reset across one clock edge, with beats held in the fill queue by
    // a sweep. The walk side is then in reset for three edges, too few to drop
    // a full queue beat by beat, so the reset itself must empty it and nothing
    // is dropped after it.
    begin
      traffic_on = 1'b1;
      traffic(400);
      walker.hold = 1'b1;
      traffic(40);
      traffic_on = 1'b0;
      lkp.queue.delete();
      tick(100);
      if (walker.beats_queued() < 8)
        fail("too few beats held for the one-cycle core reset");
      walker.hold = 1'b0;
      tick(8);
      invalidate(INV_VMID, VM_B, '0, '0);
      wait_accepted_invs(inv.accepted + 1, 200);
      traffic(20);
      if (ref_model.invs_in_progress() == 0)
        fail("no sweep in progress at the one-cycle core reset");
      lkp.avoid_busy();
      pulse_core_reset(1);
      wait_ready(100);
      wait_quiet(3000, "accesses after a one-cycle core reset");
      lkp.clear_avoid();
      repeat (4) @(posedge apb_clk);
      check_dropped();
      warm_traffic_pages();
    end

    traffic_on = 1'b1;
    traffic(1000);
    traffic_on = 1'b0;
    wait_quiet(3000, "traffic");

    // A core reset just after an APB request has been raised at the second
    // edge after the setup edge, before the core can serve it: a short one
    // and a long one. Both transfers complete with pslverr, and a later one
    // normally.
    for (int round = 0; round < 2; round++) begin
      int target;
      target = apb.completed + 1;
      if (round == 0)
        apb.start(REG_LOOKUPS, 1'b0, '0);
      else
        apb.start(REG_CTRL, 1'b1, 32'h1);
      @(posedge apb_psel);
      repeat (3) @(posedge apb_clk);
      #0.3;
      core_rst_n = 1'b0;
      repeat (round == 0 ? 5 : 40) @(posedge core_clk);
      #0.1;
      core_rst_n = 1'b1;
      for (int waited = 0; waited < 100 && apb.completed < target; waited++)
        @(posedge apb_clk);
      if (apb.completed < target)
        fail("APB transfer interrupted by a core reset did not complete");
      else if (!apb.slave_error)
        fail($sformatf("APB transfer interrupted by a %s core reset completed without pslverr", round == 0 ? "short" : "long"));
      wait_ready(100);
      repeat (4) @(posedge apb_clk);
      expect_register(REG_CTRL, 3, "CTRL after a crossing interrupted by a core reset");
    end
  endtask

  // APB reset alone, in mid-transfer
  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    traffic_fresh = 0;
    walker_latency(20, 50);
    warm_traffic_pages();
    traffic_on = 1'b1;
    fork
      traffic(6000);
      begin
        apb_write(REG_CTRL, 32'h1, error);
        expect_register(REG_CTRL, 1, "CTRL");
        for (int round = 0; round < 3; round++) begin
          int abandoned;
          abandoned = apb.abandoned;
          case (round)
            0: apb.start(REG_LOOKUPS, 1'b0, '0);
            1: apb.start(REG_CTRL, 1'b1, 32'h1);
            default: apb.start(REG_STATUS, 1'b0, '0);
          endcase
          repeat (2 + round) @(posedge apb_clk);
          #1.3;
          apb_rst_n = 1'b0;
          repeat (3) @(posedge apb_clk);
          #0.4;
          apb_rst_n = 1'b1;
          if (apb.abandoned != abandoned + 1)
            fail("APB transfer not in progress at the APB reset");
          apb_read(REG_CTRL, data, error);
          if (error || data != 32'h1)
            fail($sformatf("first APB read after APB reset: pslverr %0d CTRL %h, expected 1", error, data));
          repeat (20) @(posedge apb_clk);
        end
      end
    join
    traffic_on = 1'b0;
    wait_quiet(3000, "traffic");
    expect_register(REG_LOOKUPS, ref_model.exp_lookups, "LOOKUPS");
    expect_register(REG_CTRL, 1, "CTRL");
    apb_write(REG_CTRL, 32'h3, error);
  endtask

  // Back-to-back invalidations, and fills offered on every cycle across a sweep start
  task automatic test_back_to_back();
    lookup_t pages [$];
    longint accepted;
    walker_latency(10, 30);
    walker_beats(100, 100);
    for (int k = 0; k < 32; k++) begin
      pages.push_back(entry(page(12'h0D0, 3 * k), VM_A, PC_1));
      pages.push_back(entry(page(12'h0D0, 3 * k), VM_B, PC_2));
    end
    lookup_all(pages);
    wait_quiet(5000, "fill");

    // Invalidations on consecutive cycles
    for (int round = 0; round < 3; round++) begin
      accepted = inv.accepted;
      walker.version_vmid[VM_A] = round + 1;
      walker.version_vmid[VM_B] = round + 1;
      lookup_all(pages);
      invalidate(INV_ADDR, VM_A, PC_1, {4'h0, pages[2].gva});
      invalidate(INV_ADDR, VM_A, PC_1, {4'h0, pages[4].gva});
      invalidate(INV_ALL, '0, '0, '0);
      invalidate(INV_ADDR, VM_B, PC_2, {4'h0, pages[5].gva});
      invalidate(INV_VMID, VM_B, '0, '0);
      invalidate(INV_VMID, VM_A, '0, '0);
      invalidate(INV_GPA, VM_A, '0, walker.table_gpa(VM_A, PC_1, pages[0].gva, 3'd1));
      invalidate(INV_ADDR, VM_A, PC_1, {4'h0, pages[6].gva});
      lookup_all(pages);
      wait_quiet(8000, "back-to-back invalidations");
      if (inv.accepted != accepted + 8 || inv.done != inv.accepted)
        fail($sformatf("%0d invalidations accepted and %0d done of 8", inv.accepted - accepted, inv.done - accepted));
    end

    // Fills on every cycle across the start of a sweep
    for (int round = 0; round < 4; round++) begin
      walker_latency(1, 2);
      walker.hold = 1'b1;
      for (int k = 0; k < 24; k++) begin
        lookup(page(12'h0D1 + round, 7 * k), VM_A, PC_1, LOAD);
        lookup(page(12'h0D1 + round, 7 * k), (k % 2) ? VM_A : VM_B, PC_1, STORE);
      end
      wait_walks(24, 1000, "walks before the sweep");
      tick(5);
      walker.hold = 1'b0;
      tick(3 + round);
      case (round)
        0: invalidate(INV_VMID, VM_C, '0, '0);
        1: invalidate(INV_VMID, VM_A, '0, '0);
        2: invalidate(INV_GPA, VM_B, '0, walker.table_gpa(VM_B, PC_1, page(12'h0D3, 0), 3'd1));
        default: begin
          invalidate(INV_VMID, VM_B, '0, '0);
          invalidate(INV_VMID, VM_A, '0, '0);
        end
      endcase
      wait_quiet(8000, "fills across a sweep");
      if (walker.beats_queued() != 0)
        fail("beats left with the walker after a sweep");
    end
    $display("  fills offered on up to %0d consecutive cycles", walker.longest_fill_run);
    if (walker.longest_fill_run < 16)
      fail("fills were not offered on consecutive cycles across a sweep");
    walker_latency(10, 30);
  endtask

  // Requests that meet on one set, page or resource
  task automatic test_ordering();
    lookup_t warm [$];
    longint since;
    longint beat;
    walker_latency(40, 40);
    walker_beats(50, 50);

    // Lookups and a fill to one set, across the fill
    since = cycle;
    for (int c = 0; c < 90; c++) begin
      if (lkp.waiting() == 0)
        lookup((c % 3 == 0) ? page(12'h0E0, 4) : page(12'h0E0, 4 + 1024 * (c % 3)), VM_A, PC_1, LOAD);
      tick();
    end
    wait_quiet(2000, "lookups across a fill");
    if (ref_model.walks_for_page(VM_A, page(12'h0E0, 4), since) != 1)
      fail($sformatf("%0d walks for one page looked up across its fill", ref_model.walks_for_page(VM_A, page(12'h0E0, 4), since)));
    beat = ref_model.final_beat_cycle(VM_A, page(12'h0E0, 4), since);
    foreach (ref_model.response_log[i])
      if (ref_model.response_log[i].accepted >= since && ref_model.response_log[i].accepted >= beat + 8 &&
          ref_model.response_log[i].lookup.gva == page(12'h0E0, 4) && !ref_model.response_log[i].hit)
        fail($sformatf("lookup accepted at cycle %0d, 8 cycles after the fill of its page, missed", ref_model.response_log[i].accepted));

    // Two misses to one page in consecutive cycles, and three access types
    since = cycle;
    lookup(page(12'h0E1, 9), VM_A, PC_1, LOAD);
    lookup(page(12'h0E1, 9), VM_A, PC_1, LOAD);
    lookup(page(12'h0E1, 9), VM_A, PC_1, 2'd3);
    lookup(page(12'h0E1, 20), VM_A, PC_1, LOAD);
    lookup(page(12'h0E1, 20), VM_A, PC_1, STORE);
    lookup(page(12'h0E1, 20), VM_A, PC_1, FETCH);
    wait_quiet(2000, "merges");
    if (ref_model.walks_for_page(VM_A, page(12'h0E1, 9), since) != 1)
      fail("two misses to one page in consecutive cycles made more than one walk");
    for (int acc = 0; acc < 3; acc++)
      if (ref_model.walks_for_access(VM_A, page(12'h0E1, 20), 2'(acc), since) != 1)
        fail($sformatf("access type %0d to one page made %0d walks", acc, ref_model.walks_for_access(VM_A, page(12'h0E1, 20), 2'(acc), since)));

    // A beat for a walk ID that is not outstanding
    begin
      int stale_id;
      longint dropped;
      stale_id = -1;
      for (int i = 63; i >= 0; i--)
        if (!ref_model.walk_out[i])
          stale_id = i;
      dropped = ref_model.stale_beats;
      walker.inject(6'(stale_id), BEAT_FINAL_4K, make_final(page(12'h0E2, 1), VM_A, PC_1, 40'hBAD01, 4'hF, 2'd0));
      walker.inject(6'(stale_id), BEAT_STAGE2, make_s2(40'h1234, VM_A, 40'hBAD02, 4'h3, 2'd0));
      tick(20);
      lookup(page(12'h0E2, 1), VM_A, PC_1, LOAD);
      wait_quiet(2000, "stale beats");
      if (ref_model.stale_beats != dropped + 2)
        fail("stale beats not taken");
      check_dropped();
    end

    // A 2 MB hit that misses in its bank, then a real miss to that bank
    walker_latency(20, 20);
    walker.mode_2m[{VM_A, PC_1, {12'h0E3, 15'd4}}] = MODE_G2M_H2M;
    lookup({12'h0E3, 15'd4, 9'd0}, VM_A, PC_1, LOAD);
    wait_quiet(2000, "2 MB entry");
    since = cycle;
    lookup({12'h0E3, 15'd4, 9'd9}, VM_A, PC_1, LOAD);
    lookup({12'h0E4, 15'd4, 9'd13}, VM_A, PC_1, LOAD);
    wait_quiet(2000, "2 MB hit beside a miss");
    if (ref_model.walks_in_region(VM_A, {12'h0E3, 15'd4}, since) != 0)
      fail("a 2 MB hit made a walk");
    if (ref_model.walks_for_page(VM_A, {12'h0E4, 15'd4, 9'd13}, since) != 1)
      fail("the miss beside a 2 MB hit made no walk");

    // A lookup that hits both a bank entry and a 2 MB entry
    lookup({12'h0E5, 15'd6, 9'd1}, VM_A, PC_1, LOAD);
    wait_quiet(2000, "4 KB entry");
    walker.mode_2m[{VM_A, PC_1, {12'h0E5, 15'd6}}] = MODE_G2M_H2M;
    lookup({12'h0E5, 15'd6, 9'd2}, VM_A, PC_1, LOAD);
    wait_quiet(2000, "2 MB entry over it");
    since = cycle;
    lookup({12'h0E5, 15'd6, 9'd1}, VM_A, PC_1, LOAD);
    tick(2);
    wait_quiet(2000, "lookup hitting both");
    begin
      response_t r;
      r = last_response({12'h0E5, 15'd6, 9'd1}, LOAD);
      if (r.hit && r.size)
        fail("a lookup hitting a bank entry and a 2 MB entry was answered from the 2 MB entry");
      if (!r.hit)
        $display("  note: the lookup with both entries missed");
    end

    // Waiters against a full-rate hit stream
    for (int k = 0; k < 64; k++)
      warm.push_back(entry(page(12'h0E6, k), VM_A, PC_1));
    lookup_all(warm);
    wait_quiet(3000, "warm pages");
    walker.hold = 1'b1;
    for (int k = 0; k < 6; k++)
      lookup(page(12'h0E7, 1), VM_A, PC_1, LOAD);
    wait_walks(1, 500, "walk with waiters");
    tick(40);
    begin
      longint released;
      longint latest;
      released = 0;
      latest = 0;
      for (int c = 0; c < 400; c++) begin
        while (lkp.waiting() < 3)
          lookup(warm[random(64)].gva, VM_A, PC_1, LOAD);
        if (c == 30) begin
          walker.hold = 1'b0;
          released = cycle;
        end
        tick();
      end
      beat = ref_model.final_beat_cycle(VM_A, page(12'h0E7, 1), released);
      foreach (ref_model.response_log[i])
        if (ref_model.response_log[i].cycle > released && ref_model.response_log[i].lookup.gva == page(12'h0E7, 1))
          latest = ref_model.response_log[i].cycle;
      wait_quiet(2000, "hit stream");
      if (beat < 0 || latest == 0)
        fail("waiters of the held walk were not answered during the hit stream");
      else if (latest - beat > 24 + 12 * 5)
        fail($sformatf("six waiters answered %0d cycles after their fill, bound %0d", latest - beat, 24 + 12 * 5));
      else
        $display("  six waiters answered within %0d cycles of their fill under a full-rate hit stream", latest - beat);
    end

    // Duplicates in one 2 MB set from concurrent walks
    walker.mode_2m[{VM_A, PC_2, {12'h0E8, 15'd9}}] = MODE_G2M_H2M;
    walker.partial_pct = 100;
    walker.stage2_pct = 100;
    walker.hold = 1'b1;
    warm.delete();
    for (int k = 0; k < 8; k++)
      warm.push_back(entry({12'h0E8, 15'd9, 9'(k * 33)}, VM_A, PC_2));
    lookup_all(warm);
    wait_walks(8, 500, "concurrent walks in one 2 MB page");
    walker.hold = 1'b0;
    wait_quiet(2000, "concurrent 2 MB fills");
    lookup_all(warm);
    wait_quiet(2000, "hits on duplicates");
    walker.version_2m[{VM_A, PC_2, {12'h0E8, 15'd9}}] = 1;
    invalidate_wait(INV_ADDR, VM_A, PC_2, {4'h0, 12'h0E8, 15'd9, 9'd500});
    lookup_all(warm);
    wait_quiet(2000, "after removing duplicates");
    expect_register(REG_PARITY, 0, "PARITY");

    test_replacement();
  endtask

  // Level-1 pointers of VMID 0 to tables with tag 0, one in every stage-two
  // set. Per region, pass 0 walks to leave the pointer, pass 1 walks from it
  // sent guest physical and brings its stage-two beat, and pass 2 walks from
  // it sent translated.
  task automatic stage2_walks(int passes);
    for (int batch = 0; batch < 2; batch++) begin
      lookup_t regions [$];
      for (int k = 0; k < 128; k++) begin
        logic [47:12] gva;
        gva = {18'h0_0000, 3'(2 * batch + k / 64), 6'(k % 64), 9'd0};
        walker.table_frame[{16'h0, 12'h0, 3'd1, gva[47:21]}] = {32'h0, 8'(128 * batch + k)};
        regions.push_back(entry(gva, 16'h0, 12'h0));
      end
      for (int pass = 0; pass < passes; pass++) begin
        walker_beats(100, pass == 0 ? 0 : 100);
        foreach (regions[i])
          lookup({regions[i].gva[47:21], 9'(pass + 1)}, 16'h0, 12'h0, LOAD);
        wait_quiet(8000, "walks through stage-two sets");
      end
    end
  endtask

  // Straight after reset a valid flop set by reset would hit the zeroed
  // macros. The sets are then filled, emptied by an invalidation of all and
  // by a core reset, and walked again each time, so that a valid flop that
  // keeps its value shows whatever the macros started with.
  task automatic stage2_sets();
    walker_latency(20, 30);
    walker.beat_levels = 3'b001;
    walker.pointer_stage2 = 1'b1;
    stage2_walks(3);
    invalidate_wait(INV_ALL, '0, '0, '0);
    stage2_walks(2);
    pulse_core_reset(8);
    wait_ready(500);
    stage2_walks(2);
    walker.beat_levels = 3'b111;
    walker.pointer_stage2 = 1'b0;
  endtask

  // Fault beats answer only the access type that was walked
  task automatic test_faults();
    lookup_t pages [$];
    stage2_sets();
    walker_latency(15, 40);
    walker.fault_mask[{VM_A, PC_1, page(12'h0F0, 1)}] = 3'b010;
    walker.fault_mask[{VM_A, PC_1, page(12'h0F0, 2)}] = 3'b001;
    walker.fault_mask[{VM_A, PC_1, page(12'h0F0, 3)}] = 3'b100;
    for (int round = 0; round < 3; round++) begin
      for (int p = 1; p <= 3; p++) begin
        lookup(page(12'h0F0, p), VM_A, PC_1, LOAD);
        lookup(page(12'h0F0, p), VM_A, PC_1, STORE);
        lookup(page(12'h0F0, p), VM_A, PC_1, FETCH);
        lookup(page(12'h0F0, p), VM_A, PC_1, 2'd3);
        lookup(page(12'h0F0, p), VM_A, PC_1, STORE);
      end
      wait_quiet(3000, "faults");
    end

    // A store that faulted walks again once the page is mapped
    walker.fault_mask.delete({VM_A, PC_1, page(12'h0F0, 1)});
    lookup(page(12'h0F0, 1), VM_A, PC_1, STORE);
    wait_quiet(3000, "store after its fault");
    if (last_response(page(12'h0F0, 1), STORE).fault)
      fail("a store answered with a fault after its page was mapped");

    // Faults in a 2 MB page
    walker.mode_2m[{VM_A, PC_1, {12'h0F1, 15'd3}}] = MODE_G2M_H2M;
    walker.fault_mask[{VM_A, PC_1, {12'h0F1, 15'd3, 9'd7}}] = 3'b110;
    lookup({12'h0F1, 15'd3, 9'd7}, VM_A, PC_1, STORE);
    lookup({12'h0F1, 15'd3, 9'd7}, VM_A, PC_1, LOAD);
    lookup({12'h0F1, 15'd3, 9'd7}, VM_A, PC_1, FETCH);
    wait_quiet(3000, "faults in a 2 MB page");

    // A fault beat of a poisoned walk
    walker.hold = 1'b1;
    walker.fault_mask[{VM_A, PC_1, page(12'h0F2, 1)}] = 3'b111;
    lookup(page(12'h0F2, 1), VM_A, PC_1, LOAD);
    wait_walks(1, 300, "walk to a faulting page");
    walker.fault_mask.delete({VM_A, PC_1, page(12'h0F2, 1)});
    invalidate(INV_ADDR, VM_A, PC_1, {4'h0, page(12'h0F2, 1)});
    wait_accepted_invs(inv.accepted + 1, 300);
    walker.hold = 1'b0;
    wait_quiet(3000, "fault of a poisoned walk");
    if (last_response(page(12'h0F2, 1), LOAD).fault)
      fail("a lookup answered from the fault beat of a poisoned walk");

    // Reserved beat kinds are ignored
    walker.hold = 1'b1;
    lookup(page(12'h0F3, 1), VM_A, PC_1, LOAD);
    wait_walks(1, 300, "walk before reserved beats");
    for (int i = 0; i < 64; i++)
      if (ref_model.walk_out[i])
        walker.inject(6'(i), 3'd5, make_final(page(12'h0F3, 1), VM_A, PC_1, 40'hBAD05, 4'hF, 2'd0));
    walker.inject(6'd63, 3'd7, make_final(page(12'h0F3, 1), VM_A, PC_1, 40'hBAD07, 4'hF, 2'd0));
    walker.hold = 1'b0;
    wait_quiet(3000, "reserved beats");

    // Mixed traffic with faults of random access types
    for (int k = 0; k < 96; k++) begin
      if (random(4) == 0)
        walker.fault_mask[{VM_B, PC_1, page(12'h0F4, k)}] = 3'(random(8));
      pages.push_back(entry(page(12'h0F4, k), VM_B, PC_1, 2'(random(4))));
    end
    for (int round = 0; round < 4; round++) begin
      foreach (pages[i])
        pages[i].acc = 2'(random(4));
      lookup_all(pages);
    end
    wait_quiet(8000, "mixed faults");
    if (ref_model.fault_responses == 0)
      fail("no fault responses seen");
    $display("  %0d fault responses of %0d", ref_model.fault_responses, ref_model.responses);
  endtask

  // Stale beats. The monitor notes, as the model's cycle numbers, the first
  // offer of a bank 0 walk and the edge at which the marked beat is taken.
  bit stale_watch;
  longint stale_offer_at;
  logic [5:0] stale_offer_id;
  longint stale_taken_at;
  logic [2:0] stale_kind;
  logic [127:0] stale_data;
  longint own_taken_at;

  initial stale_watch = 1'b0;

  always @(posedge core_clk)
    if (stale_watch && core_rst_n) begin
      if (walk_req_valid && walk_req_id[5:4] == 2'd0 && stale_offer_at < 0) begin
        stale_offer_at = cycle;
        stale_offer_id = walk_req_id;
      end
      if (walk_fill_valid && walk_fill_ready && walk_fill_kind == stale_kind && walk_fill_data == stale_data)
        stale_taken_at = cycle;
      else if (walk_fill_valid && walk_fill_ready && walk_fill_id == 6'h00 && walk_fill_kind <= BEAT_FAULT &&
               own_taken_at < 0)
        own_taken_at = cycle;
    end

  function automatic string kind_name(logic [2:0] kind);
    case (kind)
      BEAT_STAGE2: return "stage-two";
      BEAT_PARTIAL: return "partial-walk";
      default: return "final";
    endcase
  endfunction

  // Walker knobs of the stale and late beat passes: no side beats, every
  // request taken at once, beats on consecutive cycles
  task automatic plain_walker(int latency);
    walker_latency(latency, latency);
    walker_beats(0, 0);
    walker.beat_levels = 3'b001;
    walker.pointer_stage2 = 1'b0;
    walker.hold = 1'b0;
    walker.req_ready_pct = 100;
    walker.beat_gap = 0;
  endtask

  // A marked beat of a kind, with frame 0xC00000nnnn: a final beat of the
  // target page, a stage-two beat of the region's level-1 table, or a
  // partial-walk beat of the region
  function automatic logic [127:0] marked_beat(logic [2:0] kind, logic [47:12] target, logic [47:12] region_page,
                                               logic [15:0] mark);
    case (kind)
      BEAT_STAGE2: return make_s2(walker.table_gpa(VM_A, PC_1, region_page, 3'd1), VM_A, {24'hC0_0000, mark}, 4'h3, 2'd0);
      BEAT_PARTIAL: return make_pw(region_page[47:21], 3'd1, VM_A, PC_1, {24'h00_C000, mark});
      default: return make_final(target, VM_A, PC_1, {24'hC0_0000, mark}, 4'hF, 2'd0);
    endcase
  endfunction

  // The lookup of the target answered from the walker's own final beat, a
  // later walk of the region started from no entry that a marked beat
  // wrote, and DROPPED at the count expected
  task automatic check_marked(logic [2:0] kind, logic [47:12] target, logic [47:12] region_page,
                              logic [31:0] drops, string what);
    logic [2:0] own_kind;
    logic [127:0] own_data;
    int table_walks;
    int host_walks;
    logic [31:0] dropped;
    bit error;
    response_t r;

    r = last_response(target, LOAD);
    walker.final_beat(VM_A, PC_1, target, LOAD, own_kind, own_data);
    if (r.hit || r.fault || r.frame != final_frame(own_data))
      fail($sformatf("%s: lookup answered hit %0d fault %0d frame %h, expected a miss with frame %h",
                     what, r.hit, r.fault, r.frame, final_frame(own_data)));
    if (kind != BEAT_FINAL_4K) begin
      table_walks = ref_model.table_pointer_walks;
      host_walks = ref_model.host_pointer_walks;
      lookup(region_page + 36'd4, VM_A, PC_1, LOAD);
      wait_quiet(2000, {what, ": walk of its region"});
      if (kind == BEAT_STAGE2 && (ref_model.host_pointer_walks != host_walks || ref_model.table_pointer_walks != table_walks + 1))
        fail($sformatf("%s: the next walk of its region did not send the held pointer guest physical", what));
      if (kind == BEAT_PARTIAL && ref_model.table_pointer_walks != table_walks)
        fail($sformatf("%s: the next walk of its region started from a pointer", what));
    end
    tick(4);
    apb_read(REG_DROPPED, dropped, error);
    if (error || dropped != drops)
      fail($sformatf("%s: DROPPED reads %0d, expected %0d", what, dropped, drops));
    check_dropped();
  endtask

  // One pass from a core reset: a bank 0 lookup misses and walks, and the
  // stale beat is taken at edge at, counted from the edge before the lookup
  // is offered. With ahead set, the final beats of three walks of banks 1 to 3
  // are taken on the three edges before it.
  task automatic stale_pass(logic [2:0] kind, bit ahead, longint at, bit send, logic [5:0] id,
                            output longint offer, output longint taken);
    logic [47:12] target;
    logic [47:12] region_page;
    longint anchor;
    string what;

    pulse_core_reset(8);
    wait_ready(500);
    plain_walker(20);
    target = page(12'h0A5, 0);
    region_page = page((kind == BEAT_STAGE2) ? 12'h0A6 : 12'h0A7, 1);

    // A level-1 pointer held guest physical
    if (kind == BEAT_STAGE2) begin
      walker_beats(100, 0);
      lookup(region_page, VM_A, PC_1, LOAD);
      wait_quiet(2000, "walk that leaves a pointer");
      walker_beats(0, 0);
    end

    // Walks of banks 1 to 3, whose final beats wait with the walker
    if (ahead) begin
      walker_latency(5000, 5000);
      for (int bank = 1; bank < 4; bank++)
        lookup(page(12'h0A5, 4 + bank), VM_A, PC_1, LOAD);
      wait_walks(3, 500, "walks of banks 1 to 3");
      walker_latency(20, 20);
    end

    // Beats placed, then the bank 0 lookup
    tick();
    #(period_ns / 4.0);
    anchor = cycle;
    walker.schedule(anchor + at - walker.beats_queued());
    stale_kind = kind;
    stale_data = marked_beat(kind, target, region_page, 16'h2345);
    if (send)
      walker.append(id, kind, stale_data, anchor + at);
    stale_offer_at = -1;
    stale_taken_at = -1;
    stale_watch = 1'b1;
    lookup(target, VM_A, PC_1, LOAD);
    for (int waited = 0; waited < 2000 && (!quiet() || walker.beats_queued() != 0); waited++)
      tick();
    wait_quiet(100, "lookups of a stale beat pass");
    stale_watch = 1'b0;
    offer = (stale_offer_at < 0) ? -1 : stale_offer_at - anchor;
    taken = (stale_taken_at < 0) ? -1 : stale_taken_at - anchor;
    what = $sformatf("stale %s beat with %0d final beats ahead, taken %0d edges before the offer",
                     kind_name(kind), ahead ? 3 : 0, offer - taken);

    // Only the stale beat is dropped
    check_marked(kind, target, region_page, 32'(send), what);
  endtask

  // A beat whose walk was not outstanding at the edge at which it was taken is
  // dropped and counted. A first pass finds the edge at which the new walk is
  // first offered, and the passes after it place the stale beat 1 to 3 edges
  // before that offer, or 1 to 6 with three final beats ahead of it. At 1 the
  // block loads the offer in the same edge.
  task automatic test_stale_beats();
    longint offer;
    longint taken;
    longint first_offer;
    logic [5:0] id;
    logic [2:0] kinds [3] = '{BEAT_FINAL_4K, BEAT_STAGE2, BEAT_PARTIAL};
    foreach (kinds[n])
      for (int ahead = 0; ahead < 2; ahead++) begin
        stale_pass(kinds[n], ahead[0], 12, 1'b0, 6'd0, offer, taken);
        if (offer < 0) begin
          fail("no bank 0 walk offered");
          continue;
        end
        first_offer = offer;
        id = stale_offer_id;
        for (int k = 1; k <= (ahead ? 6 : 3); k++) begin
          stale_pass(kinds[n], ahead[0], first_offer - k, 1'b1, id, offer, taken);
          if (offer != first_offer || taken != first_offer - k)
            fail($sformatf("stale %s beat meant for %0d edges before the offer at %0d was taken at %0d with the offer at %0d",
                           kind_name(kinds[n]), k, first_offer, taken, offer));
          else
            $display("  stale %s beat for walk %h, %0d final beats ahead, taken %0d edges before the offer",
                     kind_name(kinds[n]), id, ahead ? 3 : 0, k);
        end
      end
  endtask

  // A late beat after a poisoned final beat. Walk 0x00 is taken and left
  // unanswered across a core reset of four edges; after it a bank 0 lookup
  // misses and walk 0x00 goes out again, an invalidation poisons it, and the
  // walker's final beat for it is taken, followed gap edges later by a late
  // beat of ID 0x00 of the given kind. From the poisoned final beat's slot
  // until walk 0x00 is issued again no beat is the walk's, so the late beat
  // is dropped and counted, writes nothing, and the lookup is answered from
  // the final beat of the walk issued again.
  task automatic late_pass(logic [2:0] kind, int gap, logic [1:0] inv_kind);
    logic [47:12] target;
    logic [47:12] region_page;
    longint anchor;
    string what;

    what = $sformatf("late %s beat %0d edges after a poisoned final beat, invalidation kind %0d",
                     kind_name(kind), gap, inv_kind);
    pulse_core_reset(8);
    wait_ready(500);
    plain_walker(5000);
    target = page(12'h0A8, 0);
    region_page = page((kind == BEAT_STAGE2) ? 12'h0A9 : 12'h0AA, 1);

    // Walk 0x00 before a core reset, never answered
    lookup(page(12'h0A8, 4), VM_A, PC_1, LOAD);
    wait_walks(1, 500, {what, ": walk before the reset"});
    pulse_core_reset(4);
    wait_ready(500);

    // Walk 0x00 again, poisoned
    stale_kind = kind;
    stale_data = marked_beat(kind, target, region_page, 16'h6565);
    stale_offer_at = -1;
    stale_taken_at = -1;
    own_taken_at = -1;
    stale_watch = 1'b1;
    lookup(target, VM_A, PC_1, LOAD);
    wait_walks(1, 500, {what, ": walk after the reset"});
    if (stale_offer_at < 0 || stale_offer_id != 6'h00)
      fail($sformatf("%s: bank 0 walk offered as %h, expected 00", what, stale_offer_id));
    invalidate(inv_kind, VM_A, PC_1, '0);
    wait_invs(2000, {what, ": invalidation"});

    // A level-1 pointer held guest physical, for the stage-two beat to matter
    if (kind == BEAT_STAGE2) begin
      walker_latency(20, 20);
      walker_beats(100, 0);
      lookup(region_page, VM_A, PC_1, LOAD);
      for (int waited = 0; waited < 2000 && (lkp.waiting() != 0 || ref_model.pending_count > 1); waited++)
        tick();
      walker_beats(0, 0);
      tick(20);
    end

    // The walker's final beat, then the late beat
    tick();
    #(period_ns / 4.0);
    anchor = cycle;
    walker_latency(20, 20);
    walker.schedule(anchor + 4);
    walker.append(6'h00, kind, stale_data, anchor + 4 + gap);
    for (int waited = 0; waited < 3000 && (!quiet() || walker.beats_queued() != 0); waited++)
      tick();
    wait_quiet(100, what);
    stale_watch = 1'b0;
    if (own_taken_at < 0 || stale_taken_at != own_taken_at + gap)
      fail($sformatf("%s: final beat taken at %0d and late beat at %0d", what, own_taken_at, stale_taken_at));

    // The lookup answered from the walk issued again; the poisoned final beat
    // and the late beat counted
    check_marked(kind, target, region_page, 32'd2, what);
    $display("  %s: checked", what);
  endtask

  task automatic test_late_beats();
    logic [2:0] kinds [3] = '{BEAT_FINAL_4K, BEAT_STAGE2, BEAT_PARTIAL};
    foreach (kinds[n])
      for (int gap = 1; gap <= 2; gap++)
        late_pass(kinds[n], gap, INV_ALL);
    late_pass(BEAT_FINAL_4K, 1, INV_VMID);
    late_pass(BEAT_STAGE2, 1, INV_VMID);
  endtask

  // Four regions share one stage-two set or one partial-walk row, and every
  // walk runs alone with a quiet gap after it. Region 2 evicts region 0, the
  // next walk of region 0 fills it again over region 1, and region 3 then
  // evicts region 2. The model checks each walk against the two held entries.
  task automatic replacement_walks(logic [47:21] regions [4], logic [15:0] vmid, string what);
    int steps [11] = '{0, 1, 2, 1, 2, 0, 2, 0, 3, 0, 3};
    int next_page [4] = '{0, 0, 0, 0};
    foreach (steps[i]) begin
      int k;
      k = steps[i];
      lookup({regions[k], 9'(next_page[k])}, vmid, PC_1, LOAD);
      next_page[k]++;
      wait_quiet(2000, what);
      tick(32);
    end
  endtask

  task automatic test_walk_replacement();
    logic [47:21] regions [4];
    int pointer_walks;
    walker_latency(20, 30);
    walker.beat_levels = 3'b001;

    // Stage-two set 5A, with each region's pointer alone in its row
    walker.pointer_stage2 = 1'b1;
    walker_beats(100, 100);
    for (int k = 0; k < 4; k++) begin
      regions[k] = {12'h0D0, 9'h0, 6'(k + 1)};
      walker.table_frame[{VM_D, PC_1, 3'd1, regions[k]}] = {32'(16 + k), 8'h5A};
    end
    pointer_walks = ref_model.host_pointer_walks;
    replacement_walks(regions, VM_D, "walks through one stage-two set");
    if (ref_model.host_pointer_walks - pointer_walks != 6)
      fail($sformatf("%0d walks through stage-two set 5A sent their pointer translated, expected 6",
                     ref_model.host_pointer_walks - pointer_walks));

    // Partial-walk row 40
    walker.pointer_stage2 = 1'b0;
    walker_beats(100, 0);
    for (int k = 0; k < 4; k++)
      regions[k] = {12'h0D1, 9'(k + 1), 6'd40};
    pointer_walks = ref_model.table_pointer_walks;
    replacement_walks(regions, VM_E, "walks through one partial-walk row");
    if (ref_model.table_pointer_walks - pointer_walks != 6)
      fail($sformatf("%0d walks through partial-walk row 40 started from a pointer, expected 6",
                     ref_model.table_pointer_walks - pointer_walks));
    walker.beat_levels = 3'b111;
  endtask

  // APB transfers that meet a core reset
  int apb_meetings;
  int apb_meeting_errors;

  task automatic wait_apb(int target, string what, output logic [31:0] data, output bit error);
    int waited;
    waited = 0;
    while (apb.completed < target && waited < 200) begin
      @(posedge apb_clk);
      waited++;
    end
    if (apb.completed < target)
      fail($sformatf("%s: APB transfer not completed", what));
    #0.01;
    data = apb.read_data;
    error = apb.slave_error;
  endtask

  // Core reset from now plus a delay, for a number of core_clk periods
  task automatic core_reset_after(realtime delay, int cycles);
    #(delay);
    core_rst_n = 1'b0;
    #(cycles * period_ns);
    core_rst_n = 1'b1;
  endtask

  // CTRL read from the third apb_clk edge after the reset, against the
  // outcome of the transfer that met it. A write that failed had no effect.
  task automatic check_ctrl(bit error, logic [31:0] written, string what);
    logic [31:0] data;
    bit read_error;
    wait (core_rst_n === 1'b1);
    repeat (2) @(posedge apb_clk);
    apb_read(REG_CTRL, data, read_error);
    apb_meetings++;
    if (error)
      apb_meeting_errors++;
    if (read_error)
      fail($sformatf("%s: read of CTRL after the core reset completed with pslverr", what));
    else if (error && data != 32'h3)
      fail($sformatf("%s: completed with pslverr, yet CTRL reads %0d", what, data));
    else if (!error && data != written)
      fail($sformatf("%s: completed without pslverr, yet CTRL reads %0d, not %0d", what, data, written));
  endtask

  task automatic test_apb_core_reset();
    logic [31:0] data;
    bit error;
    int lengths [$];
    apb_meetings = 0;
    apb_meeting_errors = 0;
    expect_register(REG_CTRL, 3, "CTRL");

    // Write of 1 set up at edge M, three edges from now, during a reset
    // released in the cycle after M. The reset leaves CTRL at 3 before it.
    lengths = '{4, 5, 6, 8, 10, 12, 14, 17, 20};
    foreach (lengths[i]) begin
      for (int step = 0; step < 12; step++) begin
        realtime release_at;
        string what;
        release_at = (step + 0.5) * 10.0 / 12.0;
        what = $sformatf("write at a %0d-cycle core reset released %0.2f ns after the setup edge", lengths[i], release_at);
        @(posedge apb_clk);
        fork
          core_reset_after(30.0 + release_at - lengths[i] * period_ns, lengths[i]);
          begin
            int target;
            repeat (2) @(posedge apb_clk);
            target = apb.completed + 1;
            apb.start(REG_CTRL, 1'b1, 32'h1);
            wait_apb(target, what, data, error);
          end
        join
        check_ctrl(error, 32'h1, what);
      end
    end

    // Short reset between two apb_clk edges, with a write set up at the first
    // edge after it, which fails, or at the third, which completes
    for (int cycles = 4; cycles <= 8; cycles++) begin
      for (int place = 0; place < 6; place++) begin
        realtime room;
        int later;
        string what;
        later = place / 3;
        room = 10.0 - cycles * period_ns - 0.2;
        what = $sformatf("write set up at edge %0d after a %0d-cycle core reset", 1 + 2 * later, cycles);
        @(posedge apb_clk);
        fork
          core_reset_after(10.1 + room * (place % 3) / 2.0, cycles);
          begin
            int target;
            repeat (1 + 2 * later) @(posedge apb_clk);
            target = apb.completed + 1;
            apb.start(REG_CTRL, 1'b1, 32'h1);
            wait_apb(target, what, data, error);
          end
        join
        if (later == 0 && !error)
          fail($sformatf("%s completed without pslverr", what));
        if (later == 1 && error)
          fail($sformatf("%s completed with pslverr", what));
        check_ctrl(error, 32'h1, what);
      end
    end

    // Read of CTRL with a core reset from 0.3 ns after an apb_clk edge of its
    // crossing. The second or third edge after the setup edge is the one that
    // catches the acknowledge.
    apb_write(REG_CTRL, 32'h3, error);
    for (int cycles = 4; cycles <= 20; cycles++) begin
      for (int edge_number = 1; edge_number <= 4; edge_number++) begin
        string what;
        if ((edge_number == 1 || edge_number == 4) && cycles % 8 != 4)
          continue;
        what = $sformatf("read with a %0d-cycle core reset 0.3 ns after the %0d-th edge from its setup", cycles, edge_number);
        @(posedge apb_clk);
        fork
          core_reset_after(10.0 * (edge_number + 1) + 0.3, cycles);
          begin
            int target;
            target = apb.completed + 1;
            apb.start(REG_CTRL, 1'b0, '0);
            wait_apb(target, what, data, error);
          end
        join
        if (!error && data != 32'h3)
          fail($sformatf("%s: CTRL reads %0d without pslverr", what, data));
        if (error && data != 32'h0)
          fail($sformatf("%s: pslverr with data %h", what, data));
        check_ctrl(error, 32'h3, what);
      end
    end
    // Write of 1 set up at edge M with a core reset from 5 ns after M for 40
    // cycles, so that the request rises while the core is held in reset. The
    // request must stay up until the core, out of reset, answers it with an
    // error.
    for (int step = 0; step < 4; step++) begin
      string what;
      what = $sformatf("write with a 40-cycle core reset from %0d ns after its setup edge", 2 + 2 * step);
      @(posedge apb_clk);
      fork
        core_reset_after(30.0 + 2 + 2 * step, 40);
        begin
          int target;
          repeat (2) @(posedge apb_clk);
          target = apb.completed + 1;
          apb.start(REG_CTRL, 1'b1, 32'h1);
          wait_apb(target, what, data, error);
        end
      join
      if (!error)
        fail($sformatf("%s completed without pslverr", what));
      check_ctrl(error, 32'h1, what);
    end
    $display("  %0d APB transfers met a core reset, %0d completed with pslverr", apb_meetings, apb_meeting_errors);

    // Counters after the resets
    walker_latency(10, 30);
    traffic_fresh = 0;
    warm_traffic_pages();
  endtask

  // Registers
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    lookup_t pages [$];
    expect_register(REG_CTRL, 3, "CTRL");
    expect_register(REG_STATUS, 0, "STATUS");
    expect_register(REG_CLEAR, 0, "CLEAR");
    for (logic [11:0] a = REG_LOOKUPS; a <= REG_PARITY; a += 4)
      expect_register(a, 0, "counter after reset");

    // Unmapped addresses
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr;
      addr = (i == 0) ? 12'h00C : (i == 1) ? 12'h034 : (i == 2) ? 12'h100 : 12'hFFC;
      apb_read(addr, data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped %h: pslverr %0d data %h", addr, error, data));
      apb_write(addr, 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write of unmapped %h without pslverr", addr));
    end
    expect_register(REG_CTRL, 3, "CTRL after unmapped writes");

    // Fill some entries
    walker_latency(10, 30);
    walker.mode_2m[{VM_A, PC_1, {12'h0A5, 15'd1}}] = MODE_G2M_H2M;
    for (int k = 0; k < 16; k++)
      pages.push_back(entry(page(12'h0A4, k), VM_A, PC_1));
    for (int k = 0; k < 4; k++)
      pages.push_back(entry({12'h0A5, 15'd1, 9'(k * 5)}, VM_A, PC_1));
    lookup_all(pages);
    wait_quiet(3000, "fill");

    // Lookup enable off: every lookup misses
    apb_write(REG_CTRL, 32'h2, error);
    expect_register(REG_CTRL, 2, "CTRL");
    ref_model.expect_no_hits = 1'b1;
    lookup_all(pages);
    wait_quiet(3000, "lookups disabled");
    ref_model.expect_no_hits = 1'b0;
    apb_write(REG_CTRL, 32'h3, error);
    expect_register(REG_CTRL, 3, "CTRL");

    // Counters against the bench's counts
    apb_write(REG_CLEAR, 32'h1, error);
    ref_model.clear_counters();
    for (logic [11:0] a = REG_LOOKUPS; a <= REG_PARITY; a += 4)
      expect_register(a, 0, "counter after clear");
    for (int round = 0; round < 3; round++) begin
      lookup_all(pages);
      for (int k = 0; k < 4; k++) begin
        lookup(page(12'h0A6, 16 * round + k), VM_A, PC_1, LOAD);
        lookup(page(12'h0A6, 16 * round + k), VM_A, PC_1, LOAD);
      end
      lookup({12'h0A5, 15'd1, 9'(300 + round)}, VM_A, PC_1, LOAD);
      wait_quiet(3000, "counted traffic");
    end
    walker.inject(6'd47, BEAT_FINAL_4K, make_final(page(12'h0A7, 1), VM_A, PC_1, 40'hBAD11, 4'hF, 2'd0));
    tick(20);
    expect_register(REG_LOOKUPS, ref_model.exp_lookups, "LOOKUPS");
    expect_register(REG_HITS_4K, ref_model.exp_hits_4k, "HITS_4K");
    expect_register(REG_HITS_2M, ref_model.exp_hits_2m, "HITS_2M");
    expect_register(REG_MISSES, ref_model.exp_misses, "MISSES");
    expect_register(REG_MERGES, ref_model.exp_misses - ref_model.exp_walks, "MERGES");
    expect_register(REG_REPLAYS, 0, "REPLAYS");
    expect_register(REG_WALKS, ref_model.exp_walks, "WALKS");
    check_dropped();
    expect_register(REG_PARITY, 0, "PARITY");

    // STATUS during a sweep
    invalidate(INV_VMID, VM_B, '0, '0);
    wait_accepted_invs(inv.accepted + 1, 200);
    apb_read(REG_STATUS, data, error);
    if (ref_model.invs_in_progress() != 0 && (error || data != 1))
      fail($sformatf("STATUS reads %h during a sweep", data));
    wait_quiet(2000, "sweep");
    expect_register(REG_STATUS, 0, "STATUS after the sweep");

    // Clear again, with the counters in use
    apb_write(REG_CLEAR, 32'h1, error);
    ref_model.clear_counters();
    expect_register(REG_LOOKUPS, 0, "LOOKUPS after clear");
    expect_register(REG_WALKS, 0, "WALKS after clear");
  endtask


  // Replacement state of every bank set (x = {set, bank}) and 2 MB set, by tag number
  int way_tag [1024][4];
  logic [2:0] tree [1024];

  function automatic int tree_victim(logic [2:0] bits);
    return bits[0] ? (bits[2] ? 3 : 2) : (bits[1] ? 1 : 0);
  endfunction

  // A fill or a hit points each tree bit that it passes away from its way
  function automatic logic [2:0] tree_touch(logic [2:0] bits, int way);
    bits[0] = way < 2;
    if (way < 2)
      bits[1] = way == 0;
    else
      bits[2] = way == 2;
    return bits;
  endfunction

  function automatic int way_of(int x, int tag);
    for (int w = 0; w < 4; w++)
      if (way_tag[x][w] == tag)
        return w;
    return -1;
  endfunction

  function automatic void model_fill(int x, int tag);
    int way;
    way = -1;
    for (int w = 3; w >= 0; w--)
      if (way_tag[x][w] < 0)
        way = w;
    if (way < 0)
      way = tree_victim(tree[x]);
    way_tag[x][way] = tag;
    tree[x] = tree_touch(tree[x], way);
  endfunction

  function automatic logic [47:12] replace_page(bit two_mb, int x, int tag);
    if (two_mb)
      return {21'(tag), 6'(x), 9'((x * 37 + tag * 5) % 512)};
    return {26'(tag), 10'(x)};
  endfunction

  // One round of lookups, one list of tag numbers per set, all expected to hit or
  // all expected to miss. The sets are independent, so they run side by side.
  task automatic replace_round(bit two_mb, bit hits, ref int tags [$][$], input string what);
    int sets;
    int first_response;
    int first_beat;
    int bank_count [4];
    int chunk;
    lookup_t batch [$];
    sets = two_mb ? 64 : 1024;
    first_response = ref_model.response_log.size();
    first_beat = ref_model.beats.size();

    // The banks run a quarter of their sets apart, so fills close together
    // never share a set number. Every bank works out a victim for the set
    // number of the last fill, whichever bank took it, and a tree bit that
    // wrongly followed it would match half the time after a fill to the same
    // set of another bank.
    for (int k = 0; k < sets; k++) begin
      int x;
      x = two_mb ? k : ((k / 4 + 64 * (k % 4)) % 256) * 4 + k % 4;
      foreach (tags[x][i]) begin
        batch.push_back(entry(replace_page(two_mb, x, tags[x][i]), 16'h0, 12'h0));
        if (hits)
          tree[x] = tree_touch(tree[x], way_of(x, tags[x][i]));
      end
    end

    // 2 MB misses go in groups that every bank queue can hold, with the beats
    // held until all are in and then spaced, so that every fill finds the
    // write buffer empty.
    if (two_mb && !hits) begin
      while (batch.size() > 0) begin
        lookup_t rest [$];
        bank_count = '{0, 0, 0, 0};
        chunk = 0;
        walker.hold = 1'b1;
        foreach (batch[i])
          if (bank_count[batch[i].gva[13:12]] < 7) begin
            bank_count[batch[i].gva[13:12]]++;
            lookup(batch[i].gva, batch[i].vmid, batch[i].pcid);
            chunk++;
          end else begin
            rest.push_back(batch[i]);
          end
        wait_walks(chunk, 2000, what);
        walker.beat_gap = 6;
        walker.hold = 1'b0;
        wait_quiet(5000, what);
        walker.beat_gap = 0;
        batch = rest;
      end
    end else begin
      lookup_all(batch);
      wait_quiet(40000, what);
    end

    $display("  %s: %0d lookups, done at cycle %0d", what, ref_model.response_log.size() - first_response, cycle);

    // Outcomes
    for (int i = first_response; i < ref_model.response_log.size(); i++)
      if (ref_model.response_log[i].hit != hits)
        fail($sformatf("%s: page %h %s, expected a %s", what, ref_model.response_log[i].lookup.gva,
                       ref_model.response_log[i].hit ? "hit" : "missed", hits ? "hit" : "miss"));

    // Fills in the order of their beats
    for (int i = first_beat; i < ref_model.beats.size(); i++)
      if (!ref_model.beats[i].poisoned && ref_model.beats[i].kind == (two_mb ? BEAT_FINAL_2M : BEAT_FINAL_4K)) begin
        logic [47:12] gva;
        gva = final_gva(ref_model.beats[i].data);
        if (two_mb)
          model_fill(int'(gva[26:21]), int'(gva[47:27]));
        else
          model_fill(int'(gva[21:12]), int'(gva[47:22]));
      end
  endtask

  // Tag numbers held in a set, in a random order, at most count of them
  typedef int tag_list_t [$];

  function automatic tag_list_t pick_held(int x, int count);
    int held [$];
    tag_list_t list;
    for (int w = 0; w < 4; w++)
      if (way_tag[x][w] >= 0)
        held.push_back(way_tag[x][w]);
    held.shuffle();
    foreach (held[i])
      if (i < count)
        list.push_back(held[i]);
    return list;
  endfunction

  task automatic replace_array(bit two_mb);
    int sets;
    int tags [$][$];
    string name;
    sets = two_mb ? 64 : 1024;
    name = two_mb ? "2 MB array" : "bank sets";
    for (int x = 0; x < sets; x++) begin
      for (int w = 0; w < 4; w++)
        way_tag[x][w] = -1;
      tree[x] = '0;
    end

    // Four fills, tag 0 first, then every way hit in the order 1, 0, 3, 2,
    // which leaves the tree pointing at way 1, where the fifth tag must go.
    // Hits in the order 0, 1, 3, 2 then point it at way 0. Their last hit is
    // in the other pair from the fifth fill, so a bit 0 that hits fail to
    // write sends the next fill to the wrong pair. The three fills that
    // follow must take ways 0, 3 and 1, the last by bits that fills wrote.
    // A fill to the low pair that also wrote bit 2 would send the second to
    // way 2.
    tags = {};
    for (int x = 0; x < sets; x++)
      tags.push_back('{0, 1, 2, 3});
    replace_round(two_mb, 1'b0, tags, {name, ": four fills a set"});
    foreach (tags[x])
      tags[x] = '{way_tag[x][1], way_tag[x][0], way_tag[x][3], way_tag[x][2]};
    replace_round(two_mb, 1'b1, tags, {name, ": every way hit"});
    foreach (tags[x])
      tags[x] = '{4};
    replace_round(two_mb, 1'b0, tags, {name, ": fifth fill"});
    foreach (tags[x])
      tags[x] = '{way_tag[x][0], way_tag[x][1], way_tag[x][3], way_tag[x][2]};
    replace_round(two_mb, 1'b1, tags, {name, ": hits after an eviction"});
    foreach (tags[x])
      tags[x] = '{5, 6, 7};
    replace_round(two_mb, 1'b0, tags, {name, ": three more fills"});
    foreach (tags[x])
      tags[x] = pick_held(x, 4);
    replace_round(two_mb, 1'b1, tags, {name, ": hits after four evictions"});

    // A VMID invalidation removes every way, so a held tag misses again, one
    // way a set in turn
    invalidate_wait(INV_VMID, 16'h0, '0, '0);
    foreach (tags[x]) begin
      tags[x] = '{way_tag[x][(x + x / 4) % 4]};
      for (int w = 0; w < 4; w++)
        way_tag[x][w] = -1;
    end
    replace_round(two_mb, 1'b0, tags, {name, ": a way after a VMID invalidation"});
  endtask

  // Exact replacement in every set of every bank and of the 2 MB array, from
  // VMID 0, PCID 0 and tag 0 up, so that a valid flop set by reset shows
  task automatic test_replacement();
    walker_latency(10, 30);
    walker_beats(0, 0);
    invalidate_wait(INV_ALL, '0, '0, '0);
    replace_array(1'b0);
    invalidate_wait(INV_ALL, '0, '0, '0);
    walker.default_mode = MODE_G2M_H2M;
    replace_array(1'b1);
    walker.default_mode = 0;
  endtask

  // Run
  initial begin
    bench_errors = 0;
    traffic_on = 1'b0;
    traffic_fresh = 0;
    cycle_limit = 200000;
    test_name = "workload";
    seed_value = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    rng = mix64(seed_value);
    walker.seed(seed_value);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    $display("test %s seed %0d core period %0.3f ns", test_name, seed_value, period_ns);

    tick(8);
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    wait_ready(500);

    // A run may name several tests, separated by commas, which run in turn
    begin
      string name;
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          name = test_name.substr(start, i - 1);
          start = i + 1;
          case (name)
            "workload": test_workload(1'b0);
            "workload_2m": test_workload(1'b1);
            "stride": test_stride();
            "invalidate": test_invalidate();
            "inv_walks": test_inv_walks();
            "core_reset": test_core_reset();
            "apb_reset": test_apb_reset();
            "apb_core_reset": test_apb_core_reset();
            "back_to_back": test_back_to_back();
            "ordering": test_ordering();
            "faults": test_faults();
            "walk_replacement": test_walk_replacement();
            "registers": test_registers();
            "stale_beats": test_stale_beats();
            "late_beats": test_late_beats();
            default: fail($sformatf("unknown test %s", name));
          endcase
        end
    end

    wait_quiet(5000, "end of run");
    tick(20);
    check_counters();
    if (ref_model.hit_responses > 0)
      $display("FIGURE hit_latency_cycles %0d", ref_model.max_hit_latency);
    if (test_name == "invalidate")
      $display("FIGURE vmid_flush_cycles %0d", ref_model.max_vmid_flush);
    $display("  %0d cycles, %0d responses, %0d walks, %0d beats", cycle, ref_model.responses, walker.walks_taken, walker.beats_sent);
    if (ref_model.max_vmid_flush > 300)
      fail($sformatf("a VMID flush took %0d cycles, above 300", ref_model.max_vmid_flush));
    if (bench_errors + ref_model.errors != 0)
      $display("BENCH FAIL: %0d errors", bench_errors + ref_model.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
