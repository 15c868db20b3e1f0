// Smoke test of the top level: miss, walk, fill, hit, 2 MB fill and hit, VMID invalidation
`timescale 1ns/1ps
module stlb_smoke_tb;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;

  logic         lkp_valid = 0;
  logic         lkp_ready;
  logic [5:0]   lkp_id = 0;
  logic [47:12] lkp_gva = 0;
  logic [15:0]  lkp_vmid = 0;
  logic [11:0]  lkp_pcid = 0;
  logic [1:0]   lkp_acc = 0;

  logic         rsp_valid;
  logic [5:0]   rsp_id;
  logic         rsp_hit;
  logic         rsp_fault;
  logic [39:0]  rsp_frame;
  logic [3:0]   rsp_perm;
  logic         rsp_size;

  logic         walk_req_valid;
  logic         walk_req_ready = 1;
  logic [5:0]   walk_req_id;
  logic [47:12] walk_req_gva;
  logic [15:0]  walk_req_vmid;
  logic [11:0]  walk_req_pcid;
  logic [1:0]   walk_req_acc;
  logic [2:0]   walk_req_level;
  logic [39:0]  walk_req_ptr;
  logic         walk_req_ptr_host;
  logic         walk_fill_valid = 0;
  logic         walk_fill_ready;
  logic [5:0]   walk_fill_id = 0;
  logic [2:0]   walk_fill_kind = 0;
  logic [127:0] walk_fill_data = 0;

  logic         inv_valid = 0;
  logic         inv_ready;
  logic [1:0]   inv_kind = 0;
  logic [15:0]  inv_vmid = 0;
  logic [11:0]  inv_pcid = 0;
  logic [51:12] inv_addr = 0;
  logic         inv_done;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [19:0]  scan_out;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // Seen at the ports
  int           rsp_cycle [64];
  logic         rsp_seen [64];
  logic         rsp_hit_seen [64];
  logic         rsp_size_seen [64];
  logic [39:0]  rsp_frame_seen [64];
  int           walk_count = 0;
  logic [5:0]   last_walk_id;
  logic [47:12] last_walk_gva;
  int           done_count = 0;
  int           done_cycle = 0;

  // Stream phase: a walker model answers every walk after a delay, and a
  // lookup source draws pages from a small pool. Mappings never change, so
  // every response can be checked against them without a reference model.
  logic         stream_on = 0;
  logic         source_on = 0;
  int           stream_lookups = 0;
  int           stream_cycles = 0;
  int           stream_errors = 0;
  int           stream_late_hits = 0;
  int           stream_hits_4k = 0;
  int           stream_hits_2m = 0;
  logic         busy_id [64];
  int           accept_cycle [64];
  logic [47:12] accept_page [64];
  logic [47:12] pool [16];
  int           walk_due [$];
  logic [5:0]   walk_queue_id [$];
  logic [47:12] walk_queue_page [$];
  logic         beat_presented = 0;

  stlb dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out),
    .lkp_valid         (lkp_valid),
    .lkp_ready         (lkp_ready),
    .lkp_id            (lkp_id),
    .lkp_gva           (lkp_gva),
    .lkp_vmid          (lkp_vmid),
    .lkp_pcid          (lkp_pcid),
    .lkp_acc           (lkp_acc),
    .rsp_valid         (rsp_valid),
    .rsp_id            (rsp_id),
    .rsp_hit           (rsp_hit),
    .rsp_fault         (rsp_fault),
    .rsp_frame         (rsp_frame),
    .rsp_perm          (rsp_perm),
    .rsp_size          (rsp_size),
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
    .walk_fill_ready   (walk_fill_ready),
    .walk_fill_id      (walk_fill_id),
    .walk_fill_kind    (walk_fill_kind),
    .walk_fill_data    (walk_fill_data),
    .inv_valid         (inv_valid),
    .inv_ready         (inv_ready),
    .inv_kind          (inv_kind),
    .inv_vmid          (inv_vmid),
    .inv_pcid          (inv_pcid),
    .inv_addr          (inv_addr),
    .inv_done          (inv_done),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  always #0.555 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  // Port monitor
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (rsp_valid) begin
      rsp_seen[rsp_id]       <= 1'b1;
      rsp_cycle[rsp_id]      <= cycle;
      rsp_hit_seen[rsp_id]   <= rsp_hit;
      rsp_size_seen[rsp_id]  <= rsp_size;
      rsp_frame_seen[rsp_id] <= rsp_frame;
    end
    if (walk_req_valid && walk_req_ready) begin
      walk_count    <= walk_count + 1;
      last_walk_id  <= walk_req_id;
      last_walk_gva <= walk_req_gva;
    end
    if (inv_done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
  end

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Offer one lookup and return the cycle of its acceptance edge
  task automatic lookup(input logic [5:0] id, input logic [47:12] gva, input logic [15:0] vmid,
                        input logic [11:0] pcid, output int accepted);
    if (core_clk) begin
      @(negedge core_clk);
    end
    rsp_seen[id] = 1'b0;
    lkp_valid = 1'b1;
    lkp_id    = id;
    lkp_gva   = gva;
    lkp_vmid  = vmid;
    lkp_pcid  = pcid;
    lkp_acc   = 2'd0;
    forever begin
      @(posedge core_clk);
      if (lkp_ready) begin
        accepted = cycle;
        break;
      end
    end
    #0.2;
    lkp_valid = 1'b0;
  endtask

  task automatic fill(input logic [5:0] id, input logic [2:0] kind, input logic [127:0] data);
    @(negedge core_clk);
    walk_fill_valid = 1'b1;
    walk_fill_id    = id;
    walk_fill_kind  = kind;
    walk_fill_data  = data;
    forever begin
      @(posedge core_clk);
      if (walk_fill_ready) begin
        break;
      end
    end
    @(negedge core_clk);
    walk_fill_valid = 1'b0;
  endtask

  function automatic logic [127:0] final_beat(input logic [47:12] gva, input logic [15:0] vmid,
                                              input logic [11:0] pcid, input logic [39:0] frame,
                                              input logic [3:0] perm, input logic [1:0] size);
    logic [127:0] data;
    data = '0;
    data[35:0]    = gva;
    data[51:36]   = vmid;
    data[63:52]   = pcid;
    data[103:64]  = frame;
    data[107:104] = perm;
    data[109:108] = size;
    return data;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic is_large(input logic [47:12] page);
    return page[46];
  endfunction

  function automatic logic [39:0] expected_frame(input logic [47:12] page);
    if (is_large(page)) begin
      return {4'h1, page[47:21], page[20:12]};
    end
    return {4'h3, page ^ 36'h5_A5A5_A5A5};
  endfunction

  function automatic logic [3:0] expected_perm(input logic [47:12] page);
    if (is_large(page)) begin
      return page[24:21] | 4'b0001;
    end
    return page[15:12] | 4'b0001;
  endfunction

  // Walker model
  always @(posedge core_clk) begin
    if (stream_on && walk_req_valid && walk_req_ready) begin
      walk_due.push_back(cycle + 20 + int'($urandom_range(0, 40)));
      walk_queue_id.push_back(walk_req_id);
      walk_queue_page.push_back(walk_req_gva);
    end
    if (beat_presented && walk_fill_ready) begin
      beat_presented <= 1'b0;
    end
  end

  always @(negedge core_clk) begin
    if (stream_on && !beat_presented && walk_due.size() > 0 && walk_due[0] <= cycle) begin
      logic [47:12] page;
      page = walk_queue_page[0];
      beat_presented = 1'b1;
      walk_fill_valid = 1'b1;
      walk_fill_id = walk_queue_id[0];
      walk_fill_kind = is_large(page) ? 3'd1 : 3'd0;
      walk_fill_data = '0;
      walk_fill_data[35:0] = page;
      walk_fill_data[51:36] = 16'h0005;
      walk_fill_data[63:52] = 12'h007;
      walk_fill_data[103:64] = is_large(page) ? {expected_frame(page)[39:9], 9'd0} : expected_frame(page);
      walk_fill_data[107:104] = expected_perm(page);
      walk_fill_data[109:108] = is_large(page) ? 2'd1 : 2'd0;
      void'(walk_due.pop_front());
      void'(walk_queue_id.pop_front());
      void'(walk_queue_page.pop_front());
    end else if (stream_on && !beat_presented) begin
      walk_fill_valid = 1'b0;
    end
  end

  // Lookup source and response check
  always @(posedge core_clk) begin
    if (stream_on) begin
      stream_cycles <= stream_cycles + 1;
      if (lkp_valid && lkp_ready) begin
        busy_id[lkp_id] = 1'b1;
        accept_cycle[lkp_id] = cycle;
        accept_page[lkp_id] = lkp_gva;
        stream_lookups <= stream_lookups + 1;
      end
    end
    if (stream_on && rsp_valid) begin
      if (!busy_id[rsp_id]) begin
        stream_errors <= stream_errors + 1;
        $display("stream: response for idle ID %0d", rsp_id);
      end else begin
        busy_id[rsp_id] = 1'b0;
        if (rsp_fault || rsp_frame != expected_frame(accept_page[rsp_id])
            || rsp_perm != expected_perm(accept_page[rsp_id])
            || rsp_size != is_large(accept_page[rsp_id])) begin
          stream_errors <= stream_errors + 1;
          $display("stream: ID %0d page %h frame %h size %0d", rsp_id, accept_page[rsp_id],
                   rsp_frame, rsp_size);
        end
        if (rsp_hit && rsp_size) begin
          stream_hits_2m <= stream_hits_2m + 1;
        end else if (rsp_hit) begin
          stream_hits_4k <= stream_hits_4k + 1;
        end
        if (rsp_hit && cycle != accept_cycle[rsp_id] + 5) begin
          stream_late_hits <= stream_late_hits + 1;
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (source_on && !(lkp_valid && !lkp_ready_seen)) begin
      lkp_valid = 1'b0;
      if ($urandom_range(0, 99) < 95) begin
        int id;
        id = int'($urandom_range(0, 63));
        if (!busy_id[id]) begin
          lkp_valid = 1'b1;
          lkp_id = 6'(id);
          lkp_gva = pool[$urandom_range(0, 15)];
          if (is_large(lkp_gva)) begin
            lkp_gva[20:12] = 9'($urandom);
          end
          lkp_vmid = 16'h0005;
          lkp_pcid = 12'h007;
        end
      end
    end
  end

  // An offer stays until taken
  logic lkp_ready_seen;
  always @(posedge core_clk) begin
    lkp_ready_seen <= lkp_valid & lkp_ready;
  end

  // Invalidations during the stream
  task automatic invalidate(input logic [1:0] kind, input logic [51:12] addr, output int took);
    int start;
    @(negedge core_clk);
    inv_valid = 1'b1;
    inv_kind  = kind;
    inv_vmid  = 16'h0005;
    inv_pcid  = 12'h007;
    inv_addr  = addr;
    forever begin
      @(posedge core_clk);
      if (inv_ready) begin
        break;
      end
    end
    start = cycle;
    @(negedge core_clk);
    inv_valid = 1'b0;
    while (inv_done !== 1'b1 && cycle - start < 1000) begin
      @(posedge core_clk);
    end
    took = cycle - start;
  endtask

  localparam logic [47:12] PAGE_A = 36'h0_1234_5678;
  localparam logic [47:12] PAGE_B = 36'h0_0ABC_D200;
  localparam logic [47:12] PAGE_B2 = 36'h0_0ABC_D3F1;
  localparam logic [47:12] PAGE_C = 36'h0_0DEF_0000;
  localparam logic [47:12] PAGE_D = 36'h0_0000_4321;
  localparam logic [39:0]  FRAME_B = 40'h00_0777_7000;
  localparam logic [15:0]  VMID = 16'h0005;
  localparam logic [11:0]  PCID = 12'h007;

  initial begin
    int accepted;
    int walks_before;
    int inv_accepted;
    int ready_wait;

    for (int i = 0; i < 64; i++) begin
      rsp_seen[i] = 1'b0;
    end

    // Reset
    wait_cycles(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    ready_wait = 0;
    while (!lkp_ready && ready_wait < 100) begin
      @(posedge core_clk);
      ready_wait++;
    end
    check("lookup ready after reset", lkp_ready === 1'b1);
    check("no response out of reset", rsp_valid === 1'b0);

    // Miss and walk
    walks_before = walk_count;
    lookup(6'd1, PAGE_A, VMID, PCID, accepted);
    wait_cycles(30);
    check("miss gives no early response", !rsp_seen[1]);
    check("miss issues one walk", walk_count == walks_before + 1);
    check("walk is for the page", last_walk_gva == PAGE_A);
    check("walk ID names the bank", last_walk_id[5:4] == PAGE_A[13:12]);

    // Final beat answers the waiter
    fill(last_walk_id, 3'd0, final_beat(PAGE_A, VMID, PCID, 40'h12_3456_789A, 4'b1011, 2'd0));
    wait_cycles(20);
    check("final beat answers the waiter", rsp_seen[1] && !rsp_hit_seen[1]
          && rsp_frame_seen[1] == 40'h12_3456_789A);

    // Hit in the bank five cycles after acceptance
    lookup(6'd2, PAGE_A, VMID, PCID, accepted);
    wait_cycles(10);
    check("repeat lookup hits", rsp_seen[2] && rsp_hit_seen[2] && !rsp_size_seen[2]
          && rsp_frame_seen[2] == 40'h12_3456_789A);
    check("hit latency is 5", rsp_cycle[2] == accepted + 5);

    // 2 MB fill and a hit on another 4 KB page of it
    lookup(6'd3, PAGE_B, VMID, PCID, accepted);
    wait_cycles(30);
    check("2 MB page misses first", !rsp_seen[3] && last_walk_gva == PAGE_B);
    fill(last_walk_id, 3'd1, final_beat(PAGE_B, VMID, PCID, FRAME_B, 4'b0111, 2'd1));
    wait_cycles(20);
    check("2 MB beat answers the waiter", rsp_seen[3] && !rsp_hit_seen[3] && rsp_size_seen[3]
          && rsp_frame_seen[3] == {FRAME_B[39:9], PAGE_B[20:12]});
    walks_before = walk_count;
    lookup(6'd4, PAGE_B2, VMID, PCID, accepted);
    wait_cycles(10);
    check("2 MB entry hits", rsp_seen[4] && rsp_hit_seen[4] && rsp_size_seen[4]);
    check("2 MB hit frame", rsp_frame_seen[4] == {FRAME_B[39:9], PAGE_B2[20:12]});
    check("2 MB hit latency is 5", rsp_cycle[4] == accepted + 5);
    check("2 MB hit makes no walk", walk_count == walks_before);

    // A 2 MB fill under a full lookup stream to its page: with no free slot the
    // write buffer is never written, so these hits come from the buffer
    lookup(6'd10, PAGE_C, VMID, PCID, accepted);
    wait_cycles(30);
    check("third 2 MB page misses first", !rsp_seen[10] && last_walk_gva == PAGE_C);
    begin
      int fill_cycle;
      int accept_at [64];
      int late_hits;
      int misses_after;
      fork
        begin
          for (int id = 11; id < 41; id++) begin
            lookup(6'(id), PAGE_C, VMID, PCID, accept_at[id]);
          end
        end
        begin
          wait_cycles(6);
          fill(last_walk_id, 3'd1, final_beat(PAGE_C, VMID, PCID, FRAME_B, 4'b0101, 2'd1));
          fill_cycle = cycle;
        end
      join
      wait_cycles(20);
      late_hits = 0;
      misses_after = 0;
      for (int id = 11; id < 41; id++) begin
        if (accept_at[id] >= fill_cycle + 8) begin
          misses_after += int'(!(rsp_seen[id] && rsp_hit_seen[id] && rsp_size_seen[id]));
          late_hits += int'(rsp_seen[id] && rsp_cycle[id] != accept_at[id] + 5);
        end
      end
      check("lookups after a 2 MB fill's slot hit", misses_after == 0);
      check("and in 5 cycles", late_hits == 0);
      check("waiters of the 2 MB walk answered", rsp_seen[10] && rsp_seen[11]);
    end

    // Waiter answers under a full stream of hits: only the aged-answer bubble
    // frees the response port for them
    for (int id = 41; id < 61; id++) begin
      lookup(6'(id), PAGE_D, VMID, PCID, accepted);
    end
    wait_cycles(30);
    check("merged misses make one walk", last_walk_gva == PAGE_D);
    begin
      int stream_end;
      int last_answer;
      int unanswered;
      int slow_hits;
      int hit_accept [10];
      slow_hits = 0;
      fork
        begin
          for (int n = 0; n < 200; n++) begin
            int id;
            id = 1 + (n % 9);
            if (n >= 9 && !(rsp_seen[id] && rsp_hit_seen[id] && rsp_cycle[id] == hit_accept[id] + 5)) begin
              slow_hits++;
            end
            lookup(6'(id), PAGE_A, VMID, PCID, hit_accept[id]);
          end
          stream_end = cycle;
        end
        begin
          wait_cycles(10);
          fill(last_walk_id, 3'd0, final_beat(PAGE_D, VMID, PCID, 40'h00_4444_4000, 4'b0011, 2'd0));
        end
      join
      unanswered = 0;
      last_answer = 0;
      for (int id = 41; id < 61; id++) begin
        unanswered += int'(!rsp_seen[id]);
        last_answer = (rsp_cycle[id] > last_answer) ? rsp_cycle[id] : last_answer;
      end
      check("waiters answered during a hit stream", unanswered == 0 && last_answer < stream_end);
      check("stream hits in 5 cycles", slow_hits == 0);
      $display("FIGURE waiter_answers_done %0d cycles before the stream ended", stream_end - last_answer);
    end

    // VMID invalidation
    @(negedge core_clk);
    inv_valid = 1'b1;
    inv_kind  = 2'd1;
    inv_vmid  = VMID;
    forever begin
      @(posedge core_clk);
      if (inv_ready) begin
        inv_accepted = cycle;
        break;
      end
    end
    @(negedge core_clk);
    inv_valid = 1'b0;
    ready_wait = 0;
    while (done_count == 0 && ready_wait < 400) begin
      @(posedge core_clk);
      ready_wait++;
    end
    wait_cycles(1);
    check("inv_done pulses once", done_count == 1);
    check("VMID flush within 300 cycles", done_cycle - inv_accepted <= 300);
    $display("FIGURE vmid_flush_cycles %0d", done_cycle - inv_accepted);

    // Both entries are gone
    walks_before = walk_count;
    lookup(6'd5, PAGE_A, VMID, PCID, accepted);
    lookup(6'd6, PAGE_B2, VMID, PCID, accepted);
    wait_cycles(30);
    check("4 KB entry removed", !rsp_seen[5]);
    check("2 MB entry removed", !rsp_seen[6]);
    check("both miss and walk", walk_count == walks_before + 2);

    // Stream with invalidations of every kind
    for (int i = 0; i < 64; i++) begin
      busy_id[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      pool[i] = 36'h0_2000_0000 + 36'(i * 36'h1_1001);
    end
    for (int i = 8; i < 16; i++) begin
      // Six 2 MB pages in one set of the 2 MB array, and two in another
      pool[i] = {2'b01, 19'(i), (i < 14) ? 6'd5 : 6'd9, 9'd0};
    end
    stream_on = 1'b1;
    source_on = 1'b1;
    begin
      int took;
      int longest;
      longest = 0;
      wait_cycles(1500);
      invalidate(2'd2, {4'd0, pool[10]}, took);
      longest = (took > longest) ? took : longest;
      wait_cycles(400);
      invalidate(2'd0, '0, took);
      longest = (took > longest) ? took : longest;
      wait_cycles(400);
      invalidate(2'd3, 40'h12345, took);
      longest = (took > longest) ? took : longest;
      wait_cycles(400);
      invalidate(2'd1, '0, took);
      longest = (took > longest) ? took : longest;
      wait_cycles(1000);
      check("stream invalidations end within 300 cycles", longest <= 300);
    end
    source_on = 1'b0;
    begin
      int pending;
      int waited;
      waited = 0;
      pending = 1;
      // Keep the walker running while the last lookups drain
      while (pending > 0 && waited < 2000) begin
        @(negedge core_clk);
        lkp_valid = 1'b0;
        pending = 0;
        for (int i = 0; i < 64; i++) begin
          pending += int'(busy_id[i]);
        end
        waited++;
      end
      check("every stream lookup answered", pending == 0);
    end
    check("stream responses correct", stream_errors == 0);
    check("stream hits answered in 5 cycles", stream_late_hits == 0);
    check("stream lookups taken", stream_lookups > 1000);
    check("stream has hits of both sizes", stream_hits_4k > 100 && stream_hits_2m > 100);

    // Core reset in mid-traffic
    source_on = 1'b1;
    wait_cycles(200);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    #0.05;
    check("readies fall as reset is asserted",
          lkp_ready === 1'b0 && inv_ready === 1'b0 && walk_fill_ready === 1'b0);
    source_on = 1'b0;
    stream_on = 1'b0;
    lkp_valid = 1'b0;
    walk_fill_valid = 1'b0;
    beat_presented = 1'b0;
    begin
      int quiet;
      quiet = 1;
      repeat (6) begin
        @(posedge core_clk);
        quiet &= int'(rsp_valid === 1'b0 && walk_req_valid === 1'b0 && inv_done === 1'b0
                      && lkp_ready === 1'b0);
      end
      check("outputs quiet in reset", quiet == 1);
    end
    walk_due.delete();
    walk_queue_id.delete();
    walk_queue_page.delete();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    walks_before = walk_count;
    lookup(6'd7, PAGE_A, VMID, PCID, accepted);
    wait_cycles(30);
    check("first lookup after reset misses", !rsp_seen[7] && walk_count == walks_before + 1
          && last_walk_gva == PAGE_A);
    fill(last_walk_id, 3'd0, final_beat(PAGE_A, VMID, PCID, 40'h12_3456_789A, 4'b1011, 2'd0));
    wait_cycles(20);
    check("and is answered from its walk", rsp_seen[7] && rsp_frame_seen[7] == 40'h12_3456_789A);
    $display("FIGURE stream_lookups %0d in %0d cycles, %0d 4 KB hits, %0d 2 MB hits",
             stream_lookups, stream_cycles, stream_hits_4k, stream_hits_2m);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #200000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
