// Valid and pseudo-LRU state of the bank's 4 KB array, and its L3 compare
//
// The four way words read at L2 are checked at L3. Parity and the tag compare
// run side by side, the lowest matching way is picked one-hot, and the result
// is registered in the lres flops at the bank's edge. A parity error in any
// matching way makes the lookup a miss. A fill takes an invalid way of its set
// at L2, else the PLRU victim, and sets its valid flop at once so that the
// next slot sees it. Clears and PLRU touches found at L3 are applied at the
// end of L4, which keeps the wide set fanout off the compare path, and the
// slots behind see the pending clears through a bypass.
module stlb_bank_lookup (
  input  logic              clk,
  input  logic              rst_n,

  // fill and flush at L2
  input  logic              fill_write,
  input  logic [7:0]        fill_set,
  output logic [3:0]        fill_way,
  input  logic              clear_all,
  input  logic [7:0]        l2_set,

  // slot at L3
  input  logic              l3_lookup,
  input  logic              l3_replay,
  input  logic              l3_inv,
  input  logic              l3_inv_addr,
  input  logic [7:0]        l3_set,
  input  logic [5:0]        l3_id,
  input  logic [47:14]      l3_page,
  input  logic [15:0]       l3_vmid,
  input  logic [11:0]       l3_pcid,
  input  logic              enable,
  input  logic              parity_check,
  input  logic [3:0][127:0] way_data,

  // result at the bank's edge
  output logic              lres_valid,
  output logic [5:0]        lres_id,
  output logic              lres_hit,
  output logic              lres_replay,
  output logic [39:0]       lres_frame,
  output logic [3:0]        lres_perm,
  output logic              event_parity
);

  logic [255:0][3:0] valid_q;
  logic [255:0][2:0] plru_q;

  // set decoders
  function automatic logic [255:0] decode_set(input logic [7:0] set);
    logic [15:0] low;
    logic [15:0] high;
    low = 16'd1 << set[3:0];
    high = 16'd1 << set[7:4];
    for (int s = 0; s < 256; s++)
      decode_set[s] = low[s % 16] & high[s / 16];
  endfunction

  // The fill's set is read through its decoded row select, which the valid
  // update needs anyway, to keep the select fanout off the way choice.
  logic [255:0] fill_select;
  logic [3:0]   fill_valid;
  logic [2:0]   fill_plru;
  logic [3:0]   plru_victim;

  assign fill_select = decode_set(fill_set);

  always_comb begin
    fill_valid = '0;
    fill_plru = '0;
    for (int s = 0; s < 256; s++) begin
      fill_valid = fill_valid | ({4{fill_select[s]}} & valid_q[s]);
      fill_plru = fill_plru | ({3{fill_select[s]}} & plru_q[s]);
    end
  end

  always_comb begin
    plru_victim = 4'b0000;
    if (!fill_plru[0]) begin
      plru_victim[0] = !fill_plru[1];
      plru_victim[1] = fill_plru[1];
    end else begin
      plru_victim[2] = !fill_plru[2];
      plru_victim[3] = fill_plru[2];
    end
  end

  always_comb begin
    if (!fill_valid[0])
      fill_way = 4'b0001;
    else if (!fill_valid[1])
      fill_way = 4'b0010;
    else if (!fill_valid[2])
      fill_way = 4'b0100;
    else if (!fill_valid[3])
      fill_way = 4'b1000;
    else
      fill_way = plru_victim;
  end

  // parity and compare per way
  logic [3:0] set_valid;
  logic [3:0] parity_error;
  logic [3:0] tag_high_equal;
  logic [3:0] tag_low_equal;
  logic [3:0] vmid_equal;
  logic [3:0] pcid_equal;
  logic [3:0] contains;
  logic [3:0] match;
  logic [3:0] select;
  logic [3:0] inv_match;
  logic [3:0] clear_ways;
  logic [3:0] parity_ways;
  logic       set_equal;
  logic       set_high_equal;
  logic       hit;

  // L3 results applied at L4
  logic [7:0] l4_set;
  logic [3:0] l4_clear;
  logic [3:0] l4_select;
  logic       l4_touch;

  // The set's valid bits are read at L2, off the compare path. Clears still
  // waiting at L4 are masked in at both stages.
  logic [3:0] l3_valid;

  always_ff @(posedge clk) begin
    l3_valid <= valid_q[l2_set] & ~(l4_clear & {4{l4_set == l2_set}});
  end

  assign set_valid = l3_valid & ~(l4_clear & {4{l4_set == l3_set}});
  assign set_equal = l3_set == l3_page[21:14];
  assign set_high_equal = l3_set[7] == l3_page[21];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      parity_error[w] = parity_check & ((^way_data[w][63:0]) | (^way_data[w][127:64]));
      tag_high_equal[w] = way_data[w][25:8] == l3_page[47:30];
      tag_low_equal[w] = way_data[w][7:0] == l3_page[29:22];
      vmid_equal[w] = way_data[w][41:26] == l3_vmid;
      pcid_equal[w] = way_data[w][53:42] == l3_pcid;
      match[w] = set_valid[w] & tag_high_equal[w] & tag_low_equal[w] & vmid_equal[w] & pcid_equal[w];
    end
  end

  // An entry contains the address by its stored guest page size. A size of 3
  // is never written and is treated as 4 KB.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      case (way_data[w][109:108])
        2'd1:
          contains[w] = tag_high_equal[w] & tag_low_equal[w] & set_high_equal;
        2'd2:
          contains[w] = tag_high_equal[w];
        default:
          contains[w] = tag_high_equal[w] & tag_low_equal[w] & set_equal;
      endcase
      inv_match[w] = vmid_equal[w] & (!l3_inv_addr | (pcid_equal[w] & contains[w]));
    end
  end

  // lowest matching way
  assign select[0] = match[0];
  assign select[1] = match[1] & !match[0];
  assign select[2] = match[2] & !match[1] & !match[0];
  assign select[3] = match[3] & !match[2] & !match[1] & !match[0];
  assign hit = l3_lookup & enable & (|match) & !(|(match & parity_error));

  logic [39:0] select_frame;
  logic [3:0]  select_perm;

  always_comb begin
    select_frame = '0;
    select_perm = '0;
    for (int w = 0; w < 4; w++) begin
      select_frame = select_frame | ({40{select[w]}} & way_data[w][103:64]);
      select_perm = select_perm | ({4{select[w]}} & way_data[w][107:104]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lres_valid <= 1'b0;
      lres_hit <= 1'b0;
      lres_replay <= 1'b0;
    end else begin
      lres_valid <= l3_lookup;
      lres_hit <= hit;
      lres_replay <= l3_replay;
    end
  end

  always_ff @(posedge clk) begin
    lres_id <= l3_id;
    lres_frame <= select_frame;
    lres_perm <= select_perm;
  end

  // valid clears found at L3
  logic fill_same_set;

  assign parity_ways = {4{l3_lookup | l3_inv}} & set_valid & parity_error;
  assign clear_ways = ({4{l3_inv}} & set_valid & inv_match) | parity_ways;
  assign fill_same_set = fill_write & (fill_set == l3_set);

  // A way that the fill at L2 writes now holds the new entry, so a clear of
  // the old one is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l4_clear <= 4'b0000;
      l4_touch <= 1'b0;
    end else begin
      l4_clear <= clear_ways & ~({4{fill_same_set}} & fill_way);
      l4_touch <= hit;
    end
  end

  always_ff @(posedge clk) begin
    l4_set <= l3_set;
    l4_select <= select;
  end

  logic [255:0] fill_row;
  logic [255:0] l4_row;

  assign fill_row = fill_select & {256{fill_write}};
  assign l4_row = decode_set(l4_set);

  // A fill at L2 is younger than the slot at L4, so its valid set wins over a
  // clear of the same way and its PLRU touch is applied last.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      if (!rst_n || clear_all)
        valid_q[s] <= 4'b0000;
      else
        valid_q[s] <= (valid_q[s] & ~({4{l4_row[s]}} & l4_clear)) | ({4{fill_row[s]}} & fill_way);
    end
  end

  // Bit 0 of the PLRU state points to the pair to replace, and bits 1 and 2
  // to the way within the low and the high pair.
  logic fill_low;
  logic fill_high;
  logic hit_low;
  logic hit_high;

  assign fill_low = fill_way[0] | fill_way[1];
  assign fill_high = fill_way[2] | fill_way[3];
  assign hit_low = l4_touch & (l4_select[0] | l4_select[1]);
  assign hit_high = l4_touch & (l4_select[2] | l4_select[3]);

  // The PLRU state is not reset. It is read only when all four ways of the
  // set are valid, and by then the fills have written all three bits.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      if (fill_row[s])
        plru_q[s][0] <= fill_low;
      else if (l4_row[s] && l4_touch)
        plru_q[s][0] <= hit_low;
      if (fill_row[s] && fill_low)
        plru_q[s][1] <= fill_way[0];
      else if (l4_row[s] && hit_low)
        plru_q[s][1] <= l4_select[0];
      if (fill_row[s] && fill_high)
        plru_q[s][2] <= fill_way[2];
      else if (l4_row[s] && hit_high)
        plru_q[s][2] <= l4_select[2];
    end
  end

  // parity events, one pulse per way
  logic [3:0]  parity_ways_q;
  logic [10:0] parity_pending_q;
  logic [2:0]  parity_new;

  assign parity_new = 3'(parity_ways_q[0]) + 3'(parity_ways_q[1]) + 3'(parity_ways_q[2]) + 3'(parity_ways_q[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_ways_q <= 4'b0000;
      parity_pending_q <= '0;
      event_parity <= 1'b0;
    end else begin
      parity_ways_q <= parity_ways;
      parity_pending_q <= parity_pending_q + 11'(parity_new) - 11'(parity_pending_q != '0);
      event_parity <= parity_pending_q != '0;
    end
  end

endmodule
