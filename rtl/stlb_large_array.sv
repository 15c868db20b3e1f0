// Combined 2 MB array: 64 sets of 4 ways in two 64x256 macros, with ways 2k
// and 2k+1 of a set in one row of macro k. A lookup reads both macros in L1 and
// compares the ways in L2. A 2 MB fill reads its victim's row in its own slot
// and leaves the merged row in a one-row write buffer, which stands in for the
// macro row until a cycle without a lookup writes it, because the macros have
// no write mask.
module stlb_large_array
  import stlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ctrl_enable,
  input  logic         ctrl_parity,

  // Slot in L1
  input  logic         slot_lookup,
  input  logic         slot_valid,
  input  logic [2:0]   slot_kind,
  input  logic [47:21] slot_page,
  input  logic [15:0]  slot_vmid,
  input  logic [11:0]  slot_pcid,
  input  logic [1:0]   slot_fill_kind,
  input  logic         slot_fill_poisoned,
  input  logic [109:73] slot_fill_data,

  // Result in L3
  output logic         large_hit,
  output logic [39:9]  large_frame,
  output logic [3:0]   large_perm,

  output logic         sweep_busy,
  output logic         event_parity
);

  logic [63:0][3:0]  valid_q;
  logic [63:0][2:0]  plru_q;
  logic              large_page_q;

  // Write buffer
  logic              buffer_full_q;
  logic              buffer_macro_q;
  logic [5:0]        buffer_set_q;
  logic [255:0]      buffer_row_q;
  logic              buffer_write;

  // L1
  logic              fill_l1;
  logic              inv_l1;
  logic [1:0]        inv_kind_l1;
  logic [5:0]        set_l1;
  logic [3:0]        valid_l1;
  logic [2:0]        plru_l1;
  logic [3:0]        allowed;
  logic [3:0]        empty_ways;
  logic [1:0]        victim_l1;
  logic              victim_pair;
  logic [127:0]      entry_l1;
  logic              large_page_now;

  // Macros
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][5:0]   macro_addr;
  logic [1:0][255:0] macro_rdata;

  // L2
  logic              l2_lookup_q;
  logic              l2_fill_q;
  logic              l2_inv_all_q;
  logic [5:0]        l2_set_q;
  logic [47:21]      l2_page_q;
  logic [15:0]       l2_vmid_q;
  logic [11:0]       l2_pcid_q;
  logic [1:0]        l2_victim_q;
  logic [127:0]      l2_entry_q;
  logic [127:0]      l2_word;
  logic [1:0]        l2_from_buffer_q;
  logic              buffer_full_next;
  logic              buffer_macro_next;
  logic [5:0]        buffer_set_next;
  logic [5:0]        l2_set_next;
  logic [1:0][255:0] row;
  logic [3:0][127:0] way;
  logic [5:0]        check_index;
  logic [3:0]        valid_check;
  logic [3:0]        parity_bad;
  logic [3:0]        vmid_match;
  logic [3:0]        pcid_match;
  logic [3:0]        tag_match;
  logic [3:0]        tag_match_1g;
  logic [3:0]        lookup_error;
  logic [3:0]        hit_way;
  logic [1:0]        hit_index;
  logic [3:0][34:0]  way_result;
  logic [34:0]       hit_result;
  logic              touch;
  logic [1:0]        touch_way;
  logic [3:0]        set_mask;
  logic [3:0]        clear_mask;
  logic [255:0]      victim_row;
  logic [255:0]      merged_row;

  // Sweep
  logic              sweep_active_q;
  logic              sweep_single_q;
  logic              sweep_by_address_q;
  logic [5:0]        sweep_set_q;
  logic              sweep_read;
  logic              check_valid_q;
  logic [5:0]        check_set_q;
  logic [3:0]        address_match;
  logic [3:0]        sweep_clear;
  logic [3:0]        sweep_error;

  // Slot decode
  assign fill_l1     = slot_valid & (slot_kind == SLOT_FILL)
                     & (slot_fill_kind == BEAT_FINAL_2M[1:0]) & ~slot_fill_poisoned;
  assign inv_l1      = slot_valid & (slot_kind >= SLOT_INV_ALL) & (slot_kind <= SLOT_INV_GPA);
  assign inv_kind_l1 = 2'(slot_kind - SLOT_INV_ALL);
  assign set_l1      = slot_page[26:21];
  assign valid_l1    = valid_q[set_l1];
  assign plru_l1     = plru_q[set_l1];

  // Victim, from the macro that the buffer does not hold when it is full
  assign allowed    = !buffer_full_q ? 4'b1111 : (buffer_macro_q ? 4'b0011 : 4'b1100);
  assign empty_ways = allowed & ~valid_l1;

  always_comb begin
    victim_pair = buffer_full_q ? ~buffer_macro_q : plru_l1[0];
    victim_l1   = {victim_pair, victim_pair ? plru_l1[2] : plru_l1[1]};
    for (int w = 3; w >= 0; w--) begin
      if (empty_ways[w]) begin
        victim_l1 = 2'(w);
      end
    end
  end

  // New way word, without its parity bits, which are added in L2 off the slot path
  always_comb begin
    entry_l1          = '0;
    entry_l1[20:0]    = slot_page[47:27];
    entry_l1[36:21]   = slot_vmid;
    entry_l1[48:37]   = slot_pcid;
    entry_l1[94:64]   = slot_fill_data[103:73];
    entry_l1[98:95]   = slot_fill_data[107:104];
    entry_l1[100:99]  = slot_fill_data[109:108];
  end

  // Macro access: a lookup reads both macros, a fill reads its victim's macro,
  // and the buffer is written in any cycle without a lookup
  assign buffer_write = buffer_full_q & ~slot_lookup;
  assign sweep_read   = sweep_active_q & ~buffer_full_q & ~slot_lookup & ~fill_l1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      macro_we[k]   = buffer_write & (buffer_macro_q == 1'(k));
      macro_ce[k]   = slot_lookup | (fill_l1 & (victim_l1[1] == 1'(k))) | macro_we[k] | sweep_read;
      macro_addr[k] = macro_we[k] ? buffer_set_q : (sweep_read ? sweep_set_q : set_l1);
    end
  end

  stlb_sram_64x256 u_large_ram0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (buffer_row_q),
    .rdata (macro_rdata[0])
  );

  stlb_sram_64x256 u_large_ram1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (buffer_row_q),
    .rdata (macro_rdata[1])
  );

  // L2 registers. The compare fields load only with a lookup, fill or
  // invalidation, so during a sweep they hold the invalidation's fields.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_lookup_q  <= 1'b0;
      l2_fill_q    <= 1'b0;
      l2_inv_all_q <= 1'b0;
    end else begin
      l2_lookup_q  <= slot_lookup;
      l2_fill_q    <= fill_l1;
      l2_inv_all_q <= inv_l1 & (inv_kind_l1 == INV_ALL);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_lookup || fill_l1 || inv_l1) begin
      l2_set_q    <= set_l1;
      l2_page_q   <= slot_page[47:21];
      l2_vmid_q   <= slot_vmid;
      l2_pcid_q   <= slot_pcid;
      l2_victim_q <= victim_l1;
      l2_entry_q  <= entry_l1;
    end
  end

  // Buffer select for L2
  // The buffer stands in for a macro row when it is full and holds the set in L2. We compare the
  // values that the buffer and l2_set_q take at the next edge, so the 512 row selects start at a flop.
  assign buffer_full_next  = l2_fill_q | (buffer_full_q & ~buffer_write);
  assign buffer_macro_next = l2_fill_q ? l2_victim_q[1] : buffer_macro_q;
  assign buffer_set_next   = l2_fill_q ? l2_set_q : buffer_set_q;
  assign l2_set_next       = (slot_lookup || fill_l1 || inv_l1) ? set_l1 : l2_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_from_buffer_q <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        l2_from_buffer_q[k] <= buffer_full_next & (buffer_macro_next == 1'(k)) & (buffer_set_next == l2_set_next);
      end
    end
  end

  // Rows seen in L2, with the write buffer in place of its macro row
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (l2_from_buffer_q[k]) begin
        row[k] = buffer_row_q;
      end else begin
        row[k] = macro_rdata[k];
      end
    end
    way[0] = row[0][127:0];
    way[1] = row[0][255:128];
    way[2] = row[1][127:0];
    way[3] = row[1][255:128];
  end

  // Way checks, shared by lookups and sweeps
  assign check_index = check_valid_q ? check_set_q : l2_set_q;
  assign valid_check = valid_q[check_index];

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign parity_bad[w]   = (^way[w][63:0]) | (^way[w][127:64]);
    assign vmid_match[w]   = way[w][36:21] == l2_vmid_q;
    assign pcid_match[w]   = way[w][48:37] == l2_pcid_q;
    assign tag_match[w]    = way[w][20:0] == l2_page_q[47:27];
    assign tag_match_1g[w] = way[w][20:3] == l2_page_q[47:30];
    assign way_result[w]   = way[w][98:64];

    // A 2 MB guest page matches only in its own set, a 1 GB one in any set
    assign address_match[w] = way[w][100] ? (pcid_match[w] & tag_match_1g[w])
                            : (pcid_match[w] & tag_match[w] & (check_set_q == l2_page_q[26:21]));
  end

  // Lookup compare, lowest way first
  assign lookup_error = {4{l2_lookup_q & ctrl_parity}} & valid_check & parity_bad;
  assign hit_way      = {4{l2_lookup_q & ctrl_enable}} & valid_check & ~lookup_error
                      & tag_match & vmid_match & pcid_match;

  always_comb begin
    hit_index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_way[w]) begin
        hit_index = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      large_hit <= 1'b0;
    end else begin
      large_hit <= |hit_way;
    end
  end

  assign hit_result = way_result[hit_index];

  always_ff @(posedge clk) begin
    large_frame <= hit_result[30:0];
    large_perm  <= hit_result[34:31];
  end

  // Fill merge into the write buffer
  assign l2_word    = {^l2_entry_q[126:64], l2_entry_q[126:64], ^l2_entry_q[62:0], l2_entry_q[62:0]};
  assign victim_row = row[l2_victim_q[1]];
  assign merged_row = l2_victim_q[0] ? {l2_word, victim_row[127:0]}
                                     : {victim_row[255:128], l2_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full_q <= 1'b0;
    end else begin
      buffer_full_q <= l2_fill_q | (buffer_full_q & ~buffer_write);
    end
  end

  always_ff @(posedge clk) begin
    if (l2_fill_q) begin
      buffer_macro_q <= l2_victim_q[1];
      buffer_set_q   <= l2_set_q;
      buffer_row_q   <= merged_row;
    end
  end

  // Sweep: one set a cycle, read in one cycle and checked in the next. An
  // address invalidation reads only its own set, unless a 1 GB guest page may
  // have left 2 MB pieces in other sets.
  assign large_page_now = large_page_q | (l2_fill_q & l2_entry_q[100]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b0;
      check_valid_q  <= 1'b0;
    end else begin
      check_valid_q <= sweep_read;
      if (inv_l1 && inv_kind_l1 != INV_ALL) begin
        sweep_active_q <= 1'b1;
      end else if (sweep_read && (sweep_single_q || sweep_set_q == 6'd63)) begin
        sweep_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inv_l1 && inv_kind_l1 != INV_ALL) begin
      sweep_single_q     <= (inv_kind_l1 == INV_ADDR) & ~large_page_now;
      sweep_by_address_q <= (inv_kind_l1 == INV_ADDR);
      sweep_set_q        <= (inv_kind_l1 == INV_ADDR && !large_page_now) ? set_l1 : 6'd0;
    end else if (sweep_read) begin
      sweep_set_q <= sweep_set_q + 6'd1;
    end
    check_set_q <= sweep_set_q;
  end

  assign sweep_error = {4{check_valid_q & ctrl_parity}} & valid_check & parity_bad;
  assign sweep_clear = {4{check_valid_q}} & valid_check
                     & ((vmid_match & (sweep_by_address_q ? address_match : 4'b1111)) | sweep_error);

  // Valid flops and replacement state, one set each
  assign touch      = l2_fill_q | (|hit_way);
  assign touch_way  = l2_fill_q ? l2_victim_q : hit_index;
  assign set_mask   = {4{l2_fill_q}} & (4'b0001 << l2_victim_q);
  assign clear_mask = lookup_error | sweep_clear;

  for (genvar set = 0; set < 64; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n || l2_inv_all_q) begin
        valid_q[set] <= 4'b0000;
      end else begin
        if (check_index == 6'(set)) begin
          valid_q[set] <= valid_q[set] & ~clear_mask;
        end
        if (l2_fill_q && l2_set_q == 6'(set)) begin
          valid_q[set] <= valid_q[set] | set_mask;
        end
      end
    end

    // Tree bits point away from the way last used
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        plru_q[set] <= 3'b000;
      end else if (touch && l2_set_q == 6'(set)) begin
        plru_q[set][0] <= ~touch_way[1];
        if (touch_way[1]) begin
          plru_q[set][2] <= ~touch_way[0];
        end else begin
          plru_q[set][1] <= ~touch_way[0];
        end
      end
    end
  end

  // Large-page flag
  always_ff @(posedge clk) begin
    if (!rst_n || l2_inv_all_q) begin
      large_page_q <= 1'b0;
    end else if (l2_fill_q && l2_entry_q[100]) begin
      large_page_q <= 1'b1;
    end
  end

  assign sweep_busy = sweep_active_q | check_valid_q | l2_inv_all_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_parity <= 1'b0;
    end else begin
      event_parity <= |(lookup_error | sweep_error);
    end
  end

endmodule
