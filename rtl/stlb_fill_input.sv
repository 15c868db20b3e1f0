// Walker beat queue, kept in arrival order, with a registered ready.
// The ready flop is set only when the top allows fills and two places will be
// free, so a beat offered in the cycle after a push still has a place. The port
// ready is this flop with only the reset gate after it. Reserved beat kinds are
// taken and never queued, and only the defined data bits (109:0) are kept.
//
// While ready is high the place at the write pointer is free, since at most two
// places are then in use. That place's clock gate is open in every such cycle,
// whether or not a beat is taken, so the gate enables come from registers alone
// and no input reaches them. A cycle without a push leaves the pointer in place,
// and the next beat overwrites what that place took.
//
// Each place also keeps whether its beat belongs to a walk that owned beats at
// the edge that took it. The walk table registers, at every edge, which walks
// owned beats then (outstanding, owning beats, and not issued at that edge), and
// in the cycle after the place took its beat ("fresh") the place reads its
// beat's bit of that register; from then on it keeps its own flag. An issue of
// the beat's ID while it waits starts a walk that the beat is not part of and
// clears the flag. No input of the walker reaches the flags, the count or the
// ready but through the push, which only chooses between two outcomes.
module stlb_fill_input #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_allow,
  input  logic         fill_valid,
  input  logic [5:0]   fill_id,
  input  logic [2:0]   fill_kind,
  input  logic [127:0] fill_data,
  input  logic [63:0]  owner_q,
  output logic         fill_ready_q,

  input  logic         issue_valid,
  input  logic [5:0]   issue_id,

  output logic         head_valid,
  output logic [5:0]   head_id,
  output logic [2:0]   head_kind,
  output logic [109:0] head_data,
  output logic         head_owned,
  input  logic         head_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_if_push;
  logic [POINTER_BITS:0]   count_if_none;
  logic                    ready_if_push;
  logic                    ready_if_none;
  logic                    taken;
  logic                    push;
  logic                    pop;
  logic                    unused_data;

  logic [118:0] beat [DEPTH];
  logic [DEPTH-1:0] owned;
  logic [DEPTH-1:0] owned_now;
  logic [DEPTH-1:0] fresh;

  // Bits 127:110 of every beat are 0
  assign unused_data = ^fill_data[127:110];

  // Transfer and storage decisions
  assign taken = fill_valid & fill_ready_q;
  assign push = taken & (fill_kind <= 3'd4);
  assign pop = head_pop & head_valid;

  // Count and ready after this edge for either outcome of the push
  always_comb begin
    count_if_none = pop ? count - 1'b1 : count;
    count_if_push = pop ? count : count + 1'b1;
  end
  assign ready_if_push = fill_allow & (count_if_push <= (POINTER_BITS + 1)'(DEPTH - 2));
  assign ready_if_none = fill_allow & (count_if_none <= (POINTER_BITS + 1)'(DEPTH - 2));

  // Pointers, count and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      fill_ready_q  <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count        <= push ? count_if_push : count_if_none;
      fill_ready_q <= push ? ready_if_push : ready_if_none;
    end
  end

  // Beat storage, one gated clock a place
  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    logic         place_clk;
    logic [118:0] stored;

    stlb_clock_gate u_gate (
      .clk     (clk),
      .enable  (fill_ready_q & (write_pointer == POINTER_BITS'(place))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (place_clk)
    );

    always_ff @(posedge place_clk) begin
      stored <= {fill_id, fill_kind, fill_data[109:0]};
    end

    assign beat[place] = stored;
    assign owned_now[place] = fresh[place] ? owner_q[stored[118:113]] : owned[place];
  end

  // Ownership flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= '0;
      fresh <= '0;
    end else begin
      for (int place = 0; place < DEPTH; place++) begin
        fresh[place] <= fill_ready_q && write_pointer == POINTER_BITS'(place);
        owned[place] <= owned_now[place] & ~(issue_valid && beat[place][118:113] == issue_id);
      end
    end
  end

  // Head of the queue
  assign head_valid = count != '0;
  assign {head_id, head_kind, head_data} = beat[read_pointer];
  assign head_owned = owned_now[read_pointer];

endmodule
