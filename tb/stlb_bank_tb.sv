`timescale 1ns/1ps
// Testbench of one stlb_bank, driven through its own ports as the top drives it
module stlb_bank_tb;
  import stlb_tb_pkg::*;
  import stlb_pkg::SLOT_LOOKUP;
  import stlb_pkg::SLOT_FILL;
  import stlb_pkg::SLOT_INV_ALL;
  import stlb_pkg::SLOT_INV_VMID;
  import stlb_pkg::SLOT_INV_ADDR;
  import stlb_pkg::SLOT_INV_GPA;
  import stlb_pkg::SLOT_REPLAY;

  // Address spaces
  localparam logic [15:0] VM_A = 16'h00A1;
  localparam logic [15:0] VM_B = 16'h00B2;
  localparam logic [11:0] PC_1 = 12'h011;
  localparam logic [11:0] PC_2 = 12'h022;

  localparam logic [1:0] LOAD = 2'd0;
  localparam int ENTRIES = 7;

  // Clock
  real period_ns;
  logic core_clk;
  longint cycle;

  // Ports
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  logic req_valid;
  logic [2:0] req_kind;
  logic [5:0] req_id;
  logic [47:12] req_page;
  logic [15:0] req_vmid;
  logic [11:0] req_pcid;
  logic [1:0] req_acc;
  logic [1:0] req_fill_kind;
  logic req_fill_poisoned;
  logic [127:0] req_fill_data;
  logic large_hit;
  logic ctrl_enable;
  logic ctrl_parity;

  logic lres_valid;
  logic [5:0] lres_id;
  logic lres_hit;
  logic lres_replay;
  logic [39:0] lres_frame;
  logic [3:0] lres_perm;

  logic ans_valid;
  logic [5:0] ans_id;
  logic ans_fault;
  logic [39:0] ans_frame;
  logic [3:0] ans_perm;
  logic ans_size;
  logic ans_credit;

  logic walk_valid;
  logic walk_take;
  logic [3:0] walk_entry;
  logic [47:12] walk_page;
  logic [15:0] walk_vmid;
  logic [11:0] walk_pcid;
  logic [1:0] walk_acc;

  logic retry_room;
  logic parked;
  logic busy;
  logic ready;
  logic event_merge;
  logic event_replay;
  logic event_parity;

  stlb_bank dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_kind(req_kind),
    .req_id(req_id),
    .req_page(req_page),
    .req_vmid(req_vmid),
    .req_pcid(req_pcid),
    .req_acc(req_acc),
    .req_fill_kind(req_fill_kind),
    .req_fill_poisoned(req_fill_poisoned),
    .req_fill_data(req_fill_data),
    .large_hit(large_hit),
    .ctrl_enable(ctrl_enable),
    .ctrl_parity(ctrl_parity),
    .lres_valid(lres_valid),
    .lres_id(lres_id),
    .lres_hit(lres_hit),
    .lres_replay(lres_replay),
    .lres_frame(lres_frame),
    .lres_perm(lres_perm),
    .ans_valid(ans_valid),
    .ans_id(ans_id),
    .ans_fault(ans_fault),
    .ans_frame(ans_frame),
    .ans_perm(ans_perm),
    .ans_size(ans_size),
    .ans_credit(ans_credit),
    .walk_valid(walk_valid),
    .walk_take(walk_take),
    .walk_entry(walk_entry),
    .walk_page(walk_page),
    .walk_vmid(walk_vmid),
    .walk_pcid(walk_pcid),
    .walk_acc(walk_acc),
    .retry_room(retry_room),
    .parked(parked),
    .busy(busy),
    .ready(ready),
    .event_merge(event_merge),
    .event_replay(event_replay),
    .event_parity(event_parity)
  );

  // Run state
  string test_name;
  longint seed_value;
  longint rng;
  longint cycle_limit;
  int errors;

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", msg, cycle, $realtime);
    $error("%s", msg);
  endfunction

  function automatic logic [63:0] random64();
    rng = mix64(rng);
    return rng;
  endfunction

  function automatic int unsigned random(int unsigned range);
    logic [63:0] r;
    r = random64();
    return int'(r[31:0] % range);
  endfunction

  function automatic logic [63:0] key_of(lookup_t l);
    return {l.gva, l.vmid, l.pcid};
  endfunction

  function automatic string show(lookup_t l);
    return $sformatf("page %h VMID %h PCID %h", l.gva, l.vmid, l.pcid);
  endfunction

  // Clock
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // What the bank may hold, by page, VMID and PCID
  typedef enum {ABSENT, HELD, EITHER} hold_t;

  hold_t hold_state [logic [63:0]];
  logic [127:0] hold_beat [logic [63:0]];

  function automatic hold_t holding(lookup_t l);
    logic [63:0] key;
    key = key_of(l);
    return hold_state.exists(key) ? hold_state[key] : ABSENT;
  endfunction

  // Slots on their way to lres_, and lookups that missed
  typedef struct {
    bit replay;
    logic [5:0] id;
    hold_t expected;
    longint slot;
  } pending_t;

  pending_t results [$];
  bit id_busy [64];
  bit id_missed [64];
  lookup_t id_lookup [64];
  longint id_slot [64];
  int missed_count;
  int lookups_sent;
  int hits_seen;
  int answers_seen;
  int replays_seen;
  int replay_events;

  // Walks taken from the bank and not yet filled
  typedef struct {
    logic [3:0] entry;
    lookup_t lookup;
    longint ready_at;
  } walk_t;

  walk_t walks_taken [$];
  bit entry_walking [ENTRIES];
  int walks_seen;
  int walk_latency;

  // Last fill slot of each page
  logic [127:0] filled_beat [logic [63:0]];
  longint filled_cycle [logic [63:0]];

  // Answer credits due back at the bank
  longint credit_due [$];

  // Status as the top registers it
  bit parked_seen;
  bit room_seen [2];
  int room_low_cycles;

  // Port monitor
  always @(posedge core_clk) begin
    if (rst_n && ready) begin
      // lookup and replay results, 3 edges after the slot
      if (req_valid && req_kind == SLOT_LOOKUP)
        results.push_back('{replay: 1'b0, id: req_id, expected: holding(id_lookup[req_id]), slot: cycle});
      if (req_valid && req_kind == SLOT_REPLAY)
        results.push_back('{replay: 1'b1, id: '0, expected: EITHER, slot: cycle});
      if (results.size() != 0 && results[0].slot + 3 < cycle) begin
        fail($sformatf("no lres_ for the slot at cycle %0d", results[0].slot));
        void'(results.pop_front());
      end
      if (lres_valid) begin
        if (results.size() == 0 || results[0].slot + 3 != cycle) begin
          fail($sformatf("lres_ for ID %0d without a slot due", lres_id));
        end else begin
          pending_t p;
          p = results.pop_front();
          check_result(p);
        end
      end

      // waiter answer
      if (ans_valid)
        check_answer();

      // walk request taken
      if (walk_valid && walk_take)
        take_walk();

      if (credit_due.size() != 0 && credit_due[0] <= cycle)
        void'(credit_due.pop_front());

      // the bench writes no bad parity
      if (event_parity)
        fail("event_parity raised");
      if (event_replay)
        replay_events++;
    end
    parked_seen <= rst_n && ready && parked;
    room_seen[1] <= room_seen[0];
    room_seen[0] <= rst_n && ready && retry_room;
    if (rst_n && ready && !retry_room)
      room_low_cycles++;
    cycle <= cycle + 1;
  end

  // A replay sees a fill only if the fill's slot came first
  function automatic hold_t replay_holding(logic [5:0] id, longint slot);
    logic [63:0] key;
    key = key_of(id_lookup[id]);
    case (holding(id_lookup[id]))
      ABSENT: return ABSENT;
      HELD: return (filled_cycle[key] < slot) ? HELD : EITHER;
      default: return EITHER;
    endcase
  endfunction

  function automatic void check_result(pending_t p);
    logic [5:0] id;
    logic [127:0] beat;
    hold_t expected;
    id = p.replay ? lres_id : p.id;
    expected = p.expected;
    if (lres_id != id)
      fail($sformatf("lres_ ID %0d, lookup ID %0d expected", lres_id, id));
    if (lres_replay != p.replay)
      fail($sformatf("lres_replay %b for ID %0d, %b expected", lres_replay, id, p.replay));
    if (p.replay) begin
      replays_seen++;
      if (!id_missed[id]) begin
        fail($sformatf("replay of ID %0d, which has no parked miss", id));
        return;
      end
      expected = replay_holding(id, p.slot);
    end
    if (lres_hit) begin
      hits_seen++;
      if (expected == ABSENT) begin
        fail($sformatf("lookup ID %0d hit, but the bank must not hold %s", id, show(id_lookup[id])));
      end else begin
        beat = hold_beat[key_of(id_lookup[id])];
        if (lres_frame != final_frame(beat) || lres_perm != final_perm(beat))
          fail($sformatf("lookup ID %0d hit with frame %h perm %h, the fill gave %h %h", id, lres_frame,
                         lres_perm, final_frame(beat), final_perm(beat)));
      end
      if (p.replay) begin
        id_missed[id] = 1'b0;
        missed_count--;
      end
      id_busy[id] = 1'b0;
    end else begin
      if (expected == HELD)
        fail($sformatf("lookup ID %0d missed, but the bank holds %s", id, show(id_lookup[id])));
      if (!p.replay) begin
        id_missed[id] = 1'b1;
        missed_count++;
      end
      id_slot[id] = p.slot;
    end
  endfunction

  // An answer comes from a fill whose slot followed the miss
  function automatic void check_answer();
    logic [63:0] key;
    logic [127:0] beat;
    answers_seen++;
    credit_due.push_back(cycle + 3);
    if (!id_missed[ans_id]) begin
      fail($sformatf("answer for ID %0d, which waits for no walk", ans_id));
      return;
    end
    key = key_of(id_lookup[ans_id]);
    if (!filled_beat.exists(key) || filled_cycle[key] <= id_slot[ans_id]) begin
      fail($sformatf("answer for ID %0d with no fill of %s after its miss", ans_id, show(id_lookup[ans_id])));
    end else begin
      beat = filled_beat[key];
      if (ans_fault || ans_size || ans_frame != final_frame(beat) || ans_perm != final_perm(beat))
        fail($sformatf("answer for ID %0d: fault %b size %b frame %h perm %h, the fill gave frame %h perm %h",
                       ans_id, ans_fault, ans_size, ans_frame, ans_perm, final_frame(beat), final_perm(beat)));
    end
    id_missed[ans_id] = 1'b0;
    id_busy[ans_id] = 1'b0;
    missed_count--;
  endfunction

  function automatic void take_walk();
    lookup_t l;
    bit found;
    walks_seen++;
    l.gva = walk_page;
    l.vmid = walk_vmid;
    l.pcid = walk_pcid;
    l.acc = walk_acc;
    if (walk_entry >= 4'(ENTRIES)) begin
      fail($sformatf("walk request from entry %0d", walk_entry));
      return;
    end
    if (entry_walking[walk_entry])
      fail($sformatf("second walk request from entry %0d", walk_entry));
    found = 1'b0;
    for (int i = 0; i < 64; i++)
      if (id_missed[i] && key_of(id_lookup[i]) == key_of(l) && norm_acc(id_lookup[i].acc) == l.acc)
        found = 1'b1;
    if (!found)
      fail($sformatf("walk request for %s access %0d, which no lookup waits for", show(l), l.acc));
    entry_walking[walk_entry] = 1'b1;
    walks_taken.push_back('{entry: walk_entry, lookup: l, ready_at: cycle + walk_latency + random(walk_latency + 1)});
  endfunction

  // The top takes a walk offer once, and again only after it has fallen
  bit take_wait;

  always @(negedge core_clk) begin
    walk_take <= 1'b0;
    if (take_wait && !walk_valid)
      take_wait <= 1'b0;
    if (walk_valid && !take_wait && rst_n) begin
      walk_take <= 1'b1;
      take_wait <= 1'b1;
    end
    ans_credit <= credit_due.size() != 0 && credit_due[0] == cycle;
  end

  // Slot driving. Each call drives one slot for the next edge. Fields of a
  // cycle without a slot carry random values, since the bank must read them
  // only with req_valid.
  bit large_line [2];

  task automatic drive_slot(bit valid, logic [2:0] kind, logic [5:0] id, lookup_t l,
                            logic [1:0] fill_kind, logic [127:0] data);
    logic [63:0] r0;
    logic [63:0] r1;
    logic [63:0] r2;
    bit is_lookup;
    bit is_fill;
    bit is_replay;
    bit is_inv;
    r0 = random64();
    r1 = random64();
    r2 = random64();
    is_lookup = valid && kind == SLOT_LOOKUP;
    is_fill = valid && kind == SLOT_FILL;
    is_replay = valid && kind == SLOT_REPLAY;
    is_inv = valid && !is_lookup && !is_fill && !is_replay;

    // random fields first, then those that the slot uses
    req_valid = valid;
    req_kind = valid ? kind : r0[2:0];
    req_id = r0[8:3];
    req_page = r0[44:9];
    req_vmid = r1[15:0];
    req_pcid = r1[27:16];
    req_acc = r1[29:28];
    req_fill_kind = r1[31:30];
    req_fill_poisoned = r1[32];
    req_fill_data = {r2, r1[63:33], r0[63:31]};
    if (is_lookup || is_fill)
      req_id = id;
    if (is_lookup || is_fill || is_inv) begin
      req_page = l.gva;
      req_vmid = l.vmid;
      req_pcid = l.pcid;
    end
    if (is_lookup)
      req_acc = l.acc;
    if (is_fill) begin
      req_fill_kind = fill_kind;
      req_fill_poisoned = 1'b0;
      req_fill_data = data;
    end

    // large_hit belongs to the lookup or replay two slots back, and is free
    // otherwise. The bench keeps no 2 MB entries, so it is 0 for those.
    large_hit = large_line[1] ? 1'b0 : r1[33];
    large_line[1] = large_line[0];
    large_line[0] = is_lookup || is_replay;

    @(negedge core_clk);
  endtask

  localparam lookup_t NONE = '{gva: '0, vmid: '0, pcid: '0, acc: '0};

  task automatic idle(int n = 1);
    repeat (n) drive_slot(1'b0, 3'd0, 6'd0, NONE, 2'd0, '0);
  endtask

  function automatic int free_ids();
    int n;
    n = 0;
    foreach (id_busy[i])
      if (!id_busy[i])
        n++;
    return n;
  endfunction

  task automatic lookup(lookup_t l);
    int id;
    int tries;
    id = random(64);
    tries = 0;
    while (id_busy[id] && tries < 64) begin
      id = (id + 1) % 64;
      tries++;
    end
    if (id_busy[id]) begin
      fail("no free lookup ID");
      return;
    end
    id_busy[id] = 1'b1;
    id_lookup[id] = l;
    lookups_sent++;
    drive_slot(1'b1, SLOT_LOOKUP, 6'(id), l, 2'd0, '0);
  endtask

  task automatic fill_slot(logic [5:0] id, lookup_t l, logic [127:0] beat);
    logic [63:0] key;
    key = key_of(l);
    filled_beat[key] = beat;
    filled_cycle[key] = cycle;
    hold_state[key] = HELD;
    hold_beat[key] = beat;
    drive_slot(1'b1, SLOT_FILL, id, l, 2'd0, beat);
  endtask

  // Fill slots are never given in consecutive cycles
  task automatic fill(logic [5:0] id, lookup_t l, logic [127:0] beat);
    fill_slot(id, l, beat);
    idle();
  endtask

  // Mapping of the bench's pages, new for each fill round
  int round;

  function automatic logic [127:0] beat_for(lookup_t l, logic [1:0] gsize);
    logic [63:0] h;
    h = hash4({28'h0, l.gva}, {48'h0, l.vmid}, {52'h0, l.pcid}, 64'(round));
    return make_final(l.gva, l.vmid, l.pcid, h[39:0], h[43:40], gsize);
  endfunction

  task automatic serve_walks(logic [1:0] gsize);
    walk_t w;
    while (walks_taken.size() != 0) begin
      w = walks_taken.pop_front();
      entry_walking[w.entry] = 1'b0;
      fill({2'b00, w.entry}, w.lookup, beat_for(w.lookup, gsize));
    end
  endtask

  task automatic wait_results(int limit);
    int waited;
    waited = 0;
    while (results.size() != 0 && waited < limit) begin
      idle();
      waited++;
    end
    if (results.size() != 0)
      fail($sformatf("%0d lookups without lres_", results.size()));
  endtask

  // Distinct pages and access types that wait for a walk
  function automatic int walks_needed();
    logic [65:0] keys [$];
    logic [65:0] key;
    bit known;
    for (int i = 0; i < 64; i++) begin
      if (id_missed[i]) begin
        key = {key_of(id_lookup[i]), norm_acc(id_lookup[i].acc)};
        known = 1'b0;
        foreach (keys[k])
          if (keys[k] == key)
            known = 1'b1;
        if (!known)
          keys.push_back(key);
      end
    end
    return keys.size();
  endfunction

  // Misses walk, their walks are filled, and every waiter is answered
  task automatic walk_misses(logic [1:0] gsize);
    int waited;
    wait_results(20);
    waited = 0;
    while (walks_taken.size() < walks_needed() && waited < 400) begin
      idle();
      waited++;
    end
    if (walks_taken.size() != walks_needed())
      fail($sformatf("%0d walk requests for %0d waiting pages", walks_taken.size(), walks_needed()));
    idle(8);
    round++;
    serve_walks(gsize);
    waited = 0;
    while (missed_count != 0 && waited < 400) begin
      idle();
      waited++;
    end
    if (missed_count != 0)
      fail($sformatf("%0d lookups still wait after their fills", missed_count));
    idle(4);
  endtask

  // Lookups in groups small enough for the miss queue, each group walked
  task automatic lookup_groups(lookup_t pages [$], logic [1:0] gsize);
    int n;
    n = 0;
    foreach (pages[i]) begin
      lookup(pages[i]);
      n++;
      if (n == 6 || i == pages.size() - 1) begin
        walk_misses(gsize);
        n = 0;
      end
    end
  endtask

  // Invalidation slot, waited out as the top waits for busy
  task automatic invalidate(logic [1:0] kind, lookup_t l);
    inv_t inv;
    logic [2:0] slot_kind;
    int waited;
    inv.kind = kind;
    inv.vmid = l.vmid;
    inv.pcid = l.pcid;
    inv.addr = {4'h0, l.gva};
    case (kind)
      INV_ALL: slot_kind = SLOT_INV_ALL;
      INV_VMID: slot_kind = SLOT_INV_VMID;
      INV_ADDR: slot_kind = SLOT_INV_ADDR;
      default: slot_kind = SLOT_INV_GPA;
    endcase
    drive_slot(1'b1, slot_kind, 6'd0, l, 2'd0, '0);
    if (!busy)
      fail("busy low in the cycle after an invalidation slot");
    waited = 0;
    while (busy && waited < 400) begin
      idle();
      waited++;
    end
    if (busy)
      fail("busy still high 400 cycles after an invalidation slot");
    idle(6);

    // What the table removes must be gone, and anything else may be
    foreach (hold_state[key]) begin
      if (hold_state[key] != ABSENT) begin
        if (inv_removes(inv, BEAT_FINAL_4K, hold_beat[key]))
          hold_state[key] = ABSENT;
        else
          hold_state[key] = EITHER;
      end
    end
  endtask

  task automatic expect_all(lookup_t pages [$], logic [1:0] gsize, string what);
    int errors_before;
    errors_before = errors;
    lookup_groups(pages, gsize);
    if (errors != errors_before)
      fail($sformatf("%s", what));
  endtask

  task automatic reset_bank(int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    hold_state.delete();
    while (!ready)
      idle();
  endtask

  // Tests
  function automatic lookup_t at(logic [47:12] gva, logic [15:0] vmid, logic [11:0] pcid);
    return '{gva: gva, vmid: vmid, pcid: pcid, acc: LOAD};
  endfunction

  // Pieces of a guest 2 MB page backed by 4 KB host pages set the bank's
  // large-page flag, so an address invalidation sweeps every set. Its VMID,
  // PCID and page must be taken from the invalidation's slot, while the slot
  // fields of the sweep's idle cycles carry other values.
  task automatic test_sweep_fields();
    lookup_t pieces [$];
    lookup_t others [$];
    lookup_t everything [$];
    logic [47:21] region;
    logic [47:12] gva;

    region = 27'h0A5_1C3;
    for (int k = 0; k < 12; k++) begin
      gva = {region, 9'(40 * k)};
      pieces.push_back(at(gva, VM_A, PC_1));
      others.push_back(at(gva, VM_A, PC_2));
    end
    for (int k = 0; k < 6; k++)
      others.push_back(at({27'h033_0F0, 9'(68 * k)}, VM_B, PC_1));

    lookup_groups(pieces, 2'd1);
    lookup_groups(others, 2'd1);
    everything = pieces;
    foreach (others[i])
      everything.push_back(others[i]);
    expect_all(everything, 2'd1, "filled pages before the invalidation");

    // address inside the 2 MB page, away from every piece
    invalidate(INV_ADDR, at({region, 9'd77}, VM_A, PC_1));
    expect_all(everything, 2'd1, "pages after the address sweep");
    expect_all(everything, 2'd1, "pages walked again after the address sweep");

    // the same with the PCID of the other pieces, and a sweep of VMID B
    invalidate(INV_ADDR, at({region, 9'd300}, VM_A, PC_2));
    expect_all(everything, 2'd1, "pages after the second address sweep");
    invalidate(INV_VMID, at('0, VM_B, 12'h0));
    expect_all(everything, 2'd1, "pages after the VMID sweep");

    // Without the flag an address invalidation probes only its own set
    invalidate(INV_ALL, at('0, 16'h0, 12'h0));
    pieces.delete();
    for (int k = 0; k < 6; k++)
      pieces.push_back(at({27'h051_200, 9'(52 * k)}, VM_B, PC_2));
    lookup_groups(pieces, 2'd0);
    expect_all(pieces, 2'd0, "4 KB pages before the address probe");
    invalidate(INV_ADDR, pieces[3]);
    expect_all(pieces, 2'd0, "4 KB pages after the address probe");
  endtask

  function automatic int ready_walk();
    foreach (walks_taken[i])
      if (walks_taken[i].ready_at <= cycle)
        return i;
    return -1;
  endfunction

  // Misses to one bank beyond its miss queue, with walks slow enough that
  // the retry buffer fills. A lookup goes in at every edge that retry_room
  // allows through the top's lkp_ready flop, and a replay at every edge that
  // parked and the replay spacing allow. Every lookup is answered once.
  task automatic test_retry_limit();
    lookup_t pages [$];
    lookup_t l;
    walk_t w;
    int next_page;
    int sent;
    int index;
    longint last_replay;
    longint limit;
    bit last_fill;

    for (int k = 0; k < 52; k++)
      pages.push_back(at({26'h3A5C11, 8'(5 * k), 2'b00}, VM_A, PC_1));
    walk_latency = 40;
    round++;
    next_page = 0;
    sent = 0;
    last_replay = -4;
    last_fill = 1'b0;
    limit = cycle + 20000;
    while ((sent < 120 || missed_count != 0 || results.size() != 0) && cycle < limit) begin
      index = ready_walk();
      if (parked_seen && cycle - last_replay >= 4) begin
        last_replay = cycle;
        last_fill = 1'b0;
        drive_slot(1'b1, SLOT_REPLAY, 6'd0, NONE, 2'd0, '0);
      end else if (index >= 0 && !last_fill) begin
        w = walks_taken[index];
        walks_taken.delete(index);
        entry_walking[w.entry] = 1'b0;
        last_fill = 1'b1;
        fill_slot({2'b00, w.entry}, w.lookup, beat_for(w.lookup, 2'd0));
      end else if (sent < 120 && room_seen[1] && free_ids() != 0) begin
        if (next_page == 0 || (next_page < pages.size() && random(10) < 7)) begin
          l = pages[next_page];
          next_page++;
        end else begin
          l = pages[random(next_page)];
        end
        l.acc = 2'(random(4));
        sent++;
        last_fill = 1'b0;
        lookup(l);
      end else begin
        last_fill = 1'b0;
        idle();
      end
    end
    if (missed_count != 0 || results.size() != 0)
      fail($sformatf("%0d lookups unanswered after %0d cycles", missed_count + results.size(), limit));
    if (replays_seen == 0 || room_low_cycles == 0)
      fail("the retry buffer was never used");
    $display("  %0d replays, retry_room low in %0d cycles", replays_seen, room_low_cycles);
  endtask

  // Run
  initial begin
    errors = 0;
    cycle = 0;
    round = 0;
    walk_latency = 0;
    cycle_limit = 100000;
    test_name = "sweep_fields";
    seed_value = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    rng = mix64(seed_value);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed_value, period_ns);

    scan_en = 1'b0;
    scan_in = '0;
    ctrl_enable = 1'b1;
    ctrl_parity = 1'b1;
    take_wait = 1'b0;
    walk_take = 1'b0;
    ans_credit = 1'b0;
    rst_n = 1'b0;
    @(negedge core_clk);
    reset_bank(8);

    case (test_name)
      "sweep_fields": test_sweep_fields();
      "retry_limit": test_retry_limit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    idle(20);
    if (missed_count != 0 || results.size() != 0 || walks_taken.size() != 0)
      fail($sformatf("%0d lookups waiting, %0d results due, %0d walks unfilled at the end", missed_count,
                     results.size(), walks_taken.size()));
    $display("  %0d cycles, %0d lookups, %0d hits, %0d walks, %0d answers", cycle, lookups_sent, hits_seen,
             walks_seen, answers_seen);
    if (replay_events != replays_seen)
      fail($sformatf("event_replay pulsed %0d times for %0d replays", replay_events, replays_seen));
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  always @(posedge core_clk)
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog, test %s still running at cycle %0d", test_name, cycle);
      $error("watchdog");
      $finish;
    end

endmodule
