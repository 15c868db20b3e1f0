// Lookups waiting on the miss queue, one row per lookup ID
//
// Each row holds a valid bit and the miss-queue entry that the lookup waits on,
// so the table can never be full. Rows are written by the L4 commit and cleared
// as they are answered. When an entry starts answering, its rows are copied
// into a candidate vector, and the lowest candidate is offered as the next
// answer. No row joins an entry once it answers, so the copy stays exact.
module stlb_bank_waiters (
  input  logic       clk,
  input  logic       rst_n,

  // L4 commit
  input  logic       write_valid,
  input  logic [5:0] write_id,
  input  logic [3:0] write_entry,

  // answers of one entry
  input  logic       answer_load,
  input  logic [3:0] answer_entry,
  input  logic       answer_send,
  output logic       pick_valid,
  output logic [5:0] pick_id
);

  logic [63:0]      waiting_q;
  logic [63:0][3:0] entry_q;
  logic [63:0]      candidate_q;

  // Lowest candidate row, found in groups of eight so that the search is a
  // tree rather than a 64-step chain.
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++)
      below[i] = below[i - 1] | bits[i - 1];
    return bits & ~below;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] number;
    number = '0;
    for (int i = 0; i < 8; i++)
      number = number | ({3{one_hot[i]}} & 3'(i));
    return number;
  endfunction

  logic [7:0]  group_any;
  logic [7:0]  group_first;
  logic [7:0]  group_rows;
  logic [7:0]  row_first;
  logic [63:0] pick_row;

  always_comb begin
    for (int g = 0; g < 8; g++)
      group_any[g] = |candidate_q[8 * g +: 8];
  end

  assign group_first = lowest(group_any);

  always_comb begin
    group_rows = '0;
    for (int g = 0; g < 8; g++)
      group_rows = group_rows | ({8{group_first[g]}} & candidate_q[8 * g +: 8]);
  end

  assign row_first = lowest(group_rows);

  always_comb begin
    for (int r = 0; r < 64; r++)
      pick_row[r] = group_first[r / 8] & row_first[r % 8];
  end

  assign pick_valid = |group_any;
  assign pick_id = {encode(group_first), encode(row_first)};

  // table update
  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      if (!rst_n)
        waiting_q[r] <= 1'b0;
      else if (write_valid && write_id == 6'(r))
        waiting_q[r] <= 1'b1;
      else if (answer_send && pick_row[r])
        waiting_q[r] <= 1'b0;
    end
  end

  // candidates of the answering entry
  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      if (!rst_n)
        candidate_q[r] <= 1'b0;
      else if (answer_load)
        candidate_q[r] <= waiting_q[r] & (entry_q[r] == answer_entry);
      else if (answer_send && pick_row[r])
        candidate_q[r] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      if (write_valid && write_id == 6'(r))
        entry_q[r] <= write_entry;
    end
  end

endmodule
