// Walk issue: takes the banks' walk requests one at a time, round robin, finds
// the deepest guest table pointer in the partial-walk cache, translates it
// through the stage-two TLB and offers the walk to the walker. A request still
// being probed when an invalidation starts is probed again after it ends. The
// request register holds its offer until the walker takes it. The walker's
// ready is registered at the pin, so a transfer is seen a cycle late and the
// offer is masked for that cycle, which leaves one idle cycle after each walk.
module stlb_walk_issue (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Bank offers, one row per bank
  input  logic [3:0]         bank_walk_valid,
  input  logic [3:0][3:0]    bank_walk_entry,
  input  logic [3:0][35:0]   bank_walk_page,
  input  logic [3:0][15:0]   bank_walk_vmid,
  input  logic [3:0][11:0]   bank_walk_pcid,
  input  logic [3:0][1:0]    bank_walk_acc,
  output logic [3:0]         bank_walk_take,

  input  logic               inv_busy,

  output logic               probe_start,
  output logic [47:21]       probe_gva,
  output logic [15:0]        probe_vmid,
  output logic [11:0]        probe_pcid,
  input  logic               probe_ready,
  input  logic               probe_done,
  input  logic               probe_hit,
  input  logic [1:0]         probe_level,
  input  logic [39:0]        probe_frame,

  output logic               translate_start,
  output logic [39:0]        translate_frame,
  input  logic               translate_ready,
  input  logic               translate_done,
  input  logic               translate_hit,
  input  logic [39:0]        translate_host_frame,

  output logic               walk_req_valid,
  input  logic               walk_req_ready,
  output logic [5:0]         walk_req_id,
  output logic [47:12]       walk_req_gva,
  output logic [15:0]        walk_req_vmid,
  output logic [11:0]        walk_req_pcid,
  output logic [1:0]         walk_req_acc,
  output logic [2:0]         walk_req_level,
  output logic [39:0]        walk_req_ptr,
  output logic               walk_req_ptr_host,

  output logic               issue_valid,
  output logic [5:0]         issue_id,
  output logic [15:0]        issue_vmid,
  output logic               event_walk,
  output logic               delayed
);

  typedef enum logic [2:0] {
    EMPTY,
    WAIT,
    PROBE,
    TRANSLATE,
    TRANSLATE_WAIT,
    READY
  } state_t;

  state_t      state;
  logic [3:0]  seen_low;
  logic [1:0]  last_bank;
  logic [3:0]  eligible;
  logic [1:0]  pick;
  logic        take;
  logic [3:0]  take_onehot;
  logic        load;
  logic        request_clk;
  logic        offer_q;
  logic        offered_q;
  logic        ready_q;
  logic        taken;

  // Request under probe
  logic [5:0]   request_id;
  logic [47:12] request_gva;
  logic [15:0]  request_vmid;
  logic [11:0]  request_pcid;
  logic [1:0]   request_acc;
  logic [2:0]   request_level;
  logic [39:0]  request_ptr;
  logic         request_ptr_host;

  // Round robin over eligible offers
  assign eligible = bank_walk_valid & seen_low;

  always_comb begin
    pick = last_bank;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_bank + 2'(step))])
        pick = 2'(last_bank + 2'(step));
    end
  end

  assign take = (state == EMPTY) & (|eligible);
  assign take_onehot = take ? (4'b0001 << pick) : 4'b0000;

  // A bank drops its offer for a cycle after each take, so an offer is
  // eligible again only once it has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low       <= 4'b0000;
      last_bank      <= 2'd0;
      bank_walk_take <= 4'b0000;
    end else begin
      seen_low       <= (seen_low | ~bank_walk_valid) & ~take_onehot;
      bank_walk_take <= take_onehot;
      if (take)
        last_bank <= pick;
    end
  end

  // A request that an invalidation has held up keeps the next invalidation
  // out until it is issued, so back-to-back invalidations cannot starve it
  always_ff @(posedge clk) begin
    if (!rst_n)
      delayed <= 1'b0;
    else if (load)
      delayed <= 1'b0;
    else if (state != EMPTY && inv_busy)
      delayed <= 1'b1;
  end

  // Probe sequence
  assign probe_start = (state == WAIT) & ~inv_busy & probe_ready;
  assign translate_start = (state == TRANSLATE) & ~inv_busy & translate_ready;
  assign load = (state == READY) & ~inv_busy & (~offer_q | taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EMPTY;
    end else begin
      case (state)
        EMPTY: begin
          if (take)
            state <= WAIT;
        end
        WAIT: begin
          if (probe_start)
            state <= PROBE;
        end
        PROBE: begin
          if (inv_busy)
            state <= WAIT;
          else if (probe_done && probe_hit)
            state <= TRANSLATE;
          else if (probe_done)
            state <= READY;
        end
        TRANSLATE: begin
          if (inv_busy)
            state <= WAIT;
          else if (translate_start)
            state <= TRANSLATE_WAIT;
        end
        TRANSLATE_WAIT: begin
          if (inv_busy)
            state <= WAIT;
          else if (translate_done)
            state <= READY;
        end
        READY: begin
          if (inv_busy)
            state <= WAIT;
          else if (load)
            state <= EMPTY;
        end
        default: state <= EMPTY;
      endcase
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (take) begin
      request_id   <= {pick, bank_walk_entry[pick]};
      request_gva  <= bank_walk_page[pick];
      request_vmid <= bank_walk_vmid[pick];
      request_pcid <= bank_walk_pcid[pick];
      request_acc  <= bank_walk_acc[pick];
    end

    if (state == PROBE && probe_done) begin
      if (probe_hit) begin
        request_level <= {1'b0, probe_level};
        request_ptr   <= probe_frame;
      end else begin
        request_level <= 3'd4;
        request_ptr   <= 40'd0;
      end
      request_ptr_host <= 1'b0;
    end

    if (state == TRANSLATE_WAIT && translate_done && translate_hit) begin
      request_ptr      <= translate_host_frame;
      request_ptr_host <= 1'b1;
    end
  end

  assign probe_gva = request_gva[47:21];
  assign probe_vmid = request_vmid;
  assign probe_pcid = request_pcid;
  assign translate_frame = request_ptr;

  // Walker ready pin register
  always_ff @(posedge clk) begin
    ready_q <= walk_req_ready;
  end

  // Walk request register
  // The offer at the edge just past is known only from ready_q, so the output
  // is masked while a transfer seen there is pending, or it would be taken twice.
  assign taken = offered_q & ready_q;
  assign walk_req_valid = offer_q & ~taken;
  assign event_walk = taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q   <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      if (load)
        offer_q <= 1'b1;
      else if (taken)
        offer_q <= 1'b0;
      offered_q <= walk_req_valid;
    end
  end

  stlb_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    walk_req_id       <= request_id;
    walk_req_gva      <= request_gva;
    walk_req_vmid     <= request_vmid;
    walk_req_pcid     <= request_pcid;
    walk_req_acc      <= request_acc;
    walk_req_level    <= request_level;
    walk_req_ptr      <= request_ptr;
    walk_req_ptr_host <= request_ptr_host;
  end

  // Table update at issue
  assign issue_valid = load;
  assign issue_id = request_id;
  assign issue_vmid = request_vmid;

endmodule
