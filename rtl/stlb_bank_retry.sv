// Retry buffer of misses that found the miss queue full
//
// A miss that can neither merge nor allocate at L4 is parked here in order.
// A replay slot takes the oldest parked miss at L2 and sends it through L3 and
// L4 again. The buffer reports when a parked miss can be replayed, and whether
// it has room for every lookup that may still reach L4.
module stlb_bank_retry
  import stlb_pkg::RETRY_ENTRIES;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // park at L4
  input  logic         push,
  input  logic [5:0]   push_id,
  input  logic [47:12] push_page,
  input  logic [15:0]  push_vmid,
  input  logic [11:0]  push_pcid,
  input  logic [1:0]   push_acc,

  // replay at L2
  input  logic         pop,
  output logic         head_valid,
  output logic [5:0]   head_id,
  output logic [47:12] head_page,
  output logic [15:0]  head_vmid,
  output logic [11:0]  head_pcid,
  output logic [1:0]   head_acc,

  // replay offer
  input  logic         entry_free,
  input  logic         replay_arriving,
  input  logic         replay_pending,
  output logic         parked,
  output logic         retry_room
);

  localparam int PTR_BITS = $clog2(RETRY_ENTRIES);
  localparam int COUNT_BITS = $clog2(RETRY_ENTRIES + 1);

  // Room is counted after the commit at the end of cycle k and seen by the
  // top in k+1. Six lookups can still park against that count: four accepted
  // in k-3 to k, and two more accepted in k+1 and k+2 because the top reads
  // retry_room straight into its lkp_ready flop.
  localparam int ROOM_NEEDED = 6;

  logic [RETRY_ENTRIES-1:0][71:0] stored;
  logic [PTR_BITS-1:0] head_q;
  logic [PTR_BITS-1:0] tail_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic                pop_taken;
  logic                push_taken;

  assign head_valid = count_q != '0;
  assign pop_taken = pop & head_valid;
  assign push_taken = push & ((count_q != COUNT_BITS'(RETRY_ENTRIES)) | pop_taken);
  assign count_next = count_q + COUNT_BITS'(push_taken) - COUNT_BITS'(pop_taken);

  assign {head_id, head_page, head_vmid, head_pcid, head_acc} = stored[head_q];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      count_q <= count_next;
      if (pop_taken)
        head_q <= (head_q == PTR_BITS'(RETRY_ENTRIES - 1)) ? '0 : head_q + 1'b1;
      if (push_taken)
        tail_q <= (tail_q == PTR_BITS'(RETRY_ENTRIES - 1)) ? '0 : tail_q + 1'b1;
    end
  end

  // parked misses, each behind its own clock gate
  for (genvar i = 0; i < RETRY_ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [71:0] word_q;

    stlb_clock_gate u_gate (
      .clk     (clk),
      .enable  (push_taken && tail_q == PTR_BITS'(i)),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {push_id, push_page, push_vmid, push_pcid, push_acc};
    end

    assign stored[i] = word_q;
  end

  // A replay slot already on its way to L2 holds parked low, so that the top
  // does not send a second replay for one parked miss.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked <= 1'b0;
      retry_room <= 1'b0;
    end else begin
      parked <= (count_next != '0) & entry_free & !replay_arriving & !replay_pending;
      retry_room <= (COUNT_BITS'(RETRY_ENTRIES) - count_next) >= COUNT_BITS'(ROOM_NEEDED);
    end
  end

endmodule
