// Response port. At L4 a lookup or replay that hit in its bank is answered
// from the bank, and otherwise a first-pass lookup that hit in the 2 MB array
// is answered from it. Any other cycle is free, and carries one waiter answer
// from the answer buffers, which hold two answers a bank and take the banks in
// turn. Every answer taken returns a credit to its bank.
module stlb_response (
  input  logic              clk,
  input  logic              rst_n,

  // Slot in L1
  input  logic              slot_lookup,
  input  logic              slot_replay,
  input  logic [5:0]        slot_id,
  input  logic [20:12]      slot_offset,

  // 2 MB result in L3
  input  logic              large_hit,
  input  logic [39:9]       large_frame,
  input  logic [3:0]        large_perm,

  // Bank results in L4
  input  logic [3:0]        lres_valid,
  input  logic [3:0][5:0]   lres_id,
  input  logic [3:0]        lres_hit,
  input  logic [3:0]        lres_replay,
  input  logic [3:0][39:0]  lres_frame,
  input  logic [3:0][3:0]   lres_perm,

  // Waiter answers
  input  logic [3:0]        ans_valid,
  input  logic [3:0][5:0]   ans_id,
  input  logic [3:0]        ans_fault,
  input  logic [3:0][39:0]  ans_frame,
  input  logic [3:0][3:0]   ans_perm,
  input  logic [3:0]        ans_size,
  output logic [3:0]        ans_credit,

  // Response port
  output logic              rsp_valid,
  output logic [5:0]        rsp_id,
  output logic              rsp_hit,
  output logic              rsp_fault,
  output logic [39:0]       rsp_frame,
  output logic [3:0]        rsp_perm,
  output logic              rsp_size,

  // Status
  output logic              answer_aged,
  output logic              answers_pending,
  output logic              pipe_busy,

  output logic              event_hit_4k,
  output logic              event_hit_2m,
  output logic              event_miss
);

  // An answer this old asks the arbiter for a bubble
  localparam logic [3:0] AGED = 4'd8;

  typedef struct packed {
    logic [5:0]  id;
    logic        fault;
    logic [39:0] frame;
    logic [3:0]  perm;
    logic        size;
  } answer_t;

  logic              l2_lookup_q;
  logic              l3_lookup_q;
  logic              l4_lookup_q;
  logic              l2_replay_q;
  logic              l3_replay_q;
  logic              l4_replay_q;
  logic [5:0]        l2_id_q;
  logic [5:0]        l3_id_q;
  logic [5:0]        l4_id_q;
  logic [20:12]      l2_offset_q;
  logic [20:12]      l3_offset_q;
  logic [20:12]      l4_offset_q;
  logic              large_hit_q;
  logic [39:9]       large_frame_q;
  logic [3:0]        large_perm_q;

  answer_t           head [4];
  logic [3:0]        aged;
  logic [3:0]        occupied;
  logic [1:0]        turn_q;

  logic [3:0]        bank_hit;
  logic              any_bank_hit;
  logic [5:0]        hit_id;
  logic [39:0]       hit_frame;
  logic [3:0]        hit_perm;
  logic              hit_replay;
  logic              large_take;
  logic              free;
  logic [3:0]        waiting;
  logic [1:0]        pick;
  logic [3:0]        take;
  logic              answer_take;
  answer_t           answer;

  // Lookup pipeline to L4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_lookup_q <= 1'b0;
      l3_lookup_q <= 1'b0;
      l4_lookup_q <= 1'b0;
      l2_replay_q <= 1'b0;
      l3_replay_q <= 1'b0;
      l4_replay_q <= 1'b0;
      large_hit_q <= 1'b0;
    end else begin
      l2_lookup_q <= slot_lookup;
      l3_lookup_q <= l2_lookup_q;
      l4_lookup_q <= l3_lookup_q;
      l2_replay_q <= slot_replay;
      l3_replay_q <= l2_replay_q;
      l4_replay_q <= l3_replay_q;
      large_hit_q <= large_hit & l3_lookup_q;
    end
  end

  always_ff @(posedge clk) begin
    l2_id_q       <= slot_id;
    l3_id_q       <= l2_id_q;
    l4_id_q       <= l3_id_q;
    l2_offset_q   <= slot_offset;
    l3_offset_q   <= l2_offset_q;
    l4_offset_q   <= l3_offset_q;
    large_frame_q <= large_frame;
    large_perm_q  <= large_perm;
  end

  assign pipe_busy = slot_lookup | slot_replay | l2_lookup_q | l3_lookup_q | l4_lookup_q
                   | l2_replay_q | l3_replay_q | l4_replay_q;

  // Bank hit
  assign bank_hit     = lres_valid & lres_hit;
  assign any_bank_hit = |bank_hit;

  always_comb begin
    hit_id     = '0;
    hit_frame  = '0;
    hit_perm   = '0;
    hit_replay = 1'b0;
    for (int b = 0; b < 4; b++) begin
      hit_id     = hit_id | ({6{bank_hit[b]}} & lres_id[b]);
      hit_frame  = hit_frame | ({40{bank_hit[b]}} & lres_frame[b]);
      hit_perm   = hit_perm | ({4{bank_hit[b]}} & lres_perm[b]);
      hit_replay = hit_replay | (bank_hit[b] & lres_replay[b]);
    end
  end

  assign large_take = l4_lookup_q & large_hit_q & ~any_bank_hit;
  assign free       = ~any_bank_hit & ~large_take;

  // Answer buffers, two places a bank
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    answer_t    place_q [2];
    logic [3:0] age_q [2];
    logic [1:0] valid_q;
    logic       write_q;
    logic       read_q;

    assign waiting[b]  = valid_q[read_q];
    assign head[b]     = place_q[read_q];
    assign aged[b]     = (valid_q[0] & (age_q[0] == AGED)) | (valid_q[1] & (age_q[1] == AGED));
    assign occupied[b] = |valid_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q  <= 2'b00;
        age_q[0] <= 4'd0;
        age_q[1] <= 4'd0;
        write_q  <= 1'b0;
        read_q   <= 1'b0;
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (valid_q[p] && age_q[p] != AGED) begin
            age_q[p] <= age_q[p] + 4'd1;
          end
        end
        if (take[b]) begin
          valid_q[read_q] <= 1'b0;
          read_q          <= ~read_q;
        end
        if (ans_valid[b]) begin
          valid_q[write_q] <= 1'b1;
          age_q[write_q]   <= 4'd0;
          write_q          <= ~write_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ans_valid[b]) begin
        place_q[write_q] <= {ans_id[b], ans_fault[b], ans_frame[b], ans_perm[b], ans_size[b]};
      end
    end
  end

  always_comb begin
    pick = turn_q;
    for (int i = 3; i >= 0; i--) begin
      if (waiting[2'(turn_q + 2'(i))]) begin
        pick = turn_q + 2'(i);
      end
    end
  end

  assign answer_take = free & (|waiting);

  always_comb begin
    take = '0;
    take[pick] = answer_take;
  end

  assign answer = head[pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q     <= '0;
      ans_credit <= '0;
    end else begin
      if (answer_take) begin
        turn_q <= pick + 2'd1;
      end
      ans_credit <= take;
    end
  end

  assign answer_aged     = |aged;
  assign answers_pending = |occupied;

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit   <= 1'b0;
      rsp_fault <= 1'b0;
      rsp_size  <= 1'b0;
    end else begin
      rsp_valid <= ~free | answer_take;
      rsp_hit   <= (any_bank_hit & ~hit_replay) | large_take;
      rsp_fault <= answer_take & answer.fault;
      rsp_size  <= large_take | (answer_take & ~answer.fault & answer.size);
    end
  end

  always_ff @(posedge clk) begin
    if (any_bank_hit) begin
      rsp_id    <= hit_id;
      rsp_frame <= hit_frame;
      rsp_perm  <= hit_perm;
    end else if (large_take) begin
      rsp_id    <= l4_id_q;
      rsp_frame <= {large_frame_q, l4_offset_q};
      rsp_perm  <= large_perm_q;
    end else begin
      rsp_id    <= answer.id;
      rsp_frame <= answer.fault ? 40'd0 : answer.frame;
      rsp_perm  <= answer.fault ? 4'd0 : answer.perm;
    end
  end

  // Counted at L4
  assign event_hit_4k = any_bank_hit & ~hit_replay;
  assign event_hit_2m = large_take;
  assign event_miss   = l4_lookup_q & ~any_bank_hit & ~large_hit_q;

endmodule
