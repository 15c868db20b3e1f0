// Walk table, one row per walk ID (bank, miss-queue entry).
// A row is outstanding from the issue of its walk until its final beat takes an
// unpoisoned slot. Invalidations poison outstanding rows as they are accepted
// and count how often; a walk poisoned three times holds the invalidation
// port from that third poisoning until its final beat comes back clean. From
// the slot of a poisoned final beat until the walk is issued again, the row
// stays outstanding (it still counts towards that hold) but owns no beat.
module stlb_walk_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic [5:0]  issue_id,
  input  logic [15:0] issue_vmid,

  input  logic        poison_valid,
  input  logic        poison_all,
  input  logic [15:0] poison_vmid,

  input  logic [5:0]  lookup_id,
  output logic        lookup_outstanding,
  output logic        lookup_poisoned,
  input  logic        grant_valid,

  output logic [63:0] owner_q,

  output logic        inv_hold
);

  localparam int WALKS = 4 * stlb_pkg::MQ_ENTRIES;

  logic [WALKS-1:0] outstanding;
  logic [WALKS-1:0] poisoned;
  logic [WALKS-1:0] reissue_wait;
  logic [WALKS-1:0] poison_hit;
  logic [WALKS-1:0] poisoned_now;
  logic [WALKS-1:0] issue_select;
  logic [WALKS-1:0] lookup_select;
  logic [63:0]      beat_owner;
  logic [1:0]       poison_count [WALKS];
  logic [15:0]      vmid [WALKS];

  for (genvar walk = 0; walk < WALKS; walk++) begin : g_walk
    localparam logic [1:0] BANK = 2'(walk / stlb_pkg::MQ_ENTRIES);
    localparam logic [3:0] ENTRY = 4'(walk % stlb_pkg::MQ_ENTRIES);

    logic [1:0] count_plus;

    // Row select and poison match
    assign issue_select[walk] = issue_valid & (issue_id == {BANK, ENTRY});
    assign lookup_select[walk] = lookup_id == {BANK, ENTRY};
    assign beat_owner[{BANK, ENTRY}] = outstanding[walk] & ~reissue_wait[walk] & ~issue_select[walk];
    assign poison_hit[walk] = poison_valid & outstanding[walk] & (poison_all | (vmid[walk] == poison_vmid));
    assign poisoned_now[walk] = poisoned[walk] | poison_hit[walk];
    assign count_plus = (poison_count[walk] == 2'd3) ? 2'd3 : poison_count[walk] + 2'd1;

    // Row state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[walk]  <= 1'b0;
        poisoned[walk]     <= 1'b0;
        reissue_wait[walk] <= 1'b0;
        poison_count[walk] <= 2'd0;
      end else if (issue_select[walk]) begin
        // The issue unit never issues in a poison cycle
        outstanding[walk]  <= 1'b1;
        poisoned[walk]     <= 1'b0;
        reissue_wait[walk] <= 1'b0;
        if (!outstanding[walk])
          poison_count[walk] <= 2'd0;
      end else if (grant_valid & lookup_select[walk]) begin
        if (poisoned_now[walk]) begin
          poisoned[walk]     <= 1'b0;
          reissue_wait[walk] <= 1'b1;
          if (poison_hit[walk])
            poison_count[walk] <= count_plus;
        end else begin
          outstanding[walk]  <= 1'b0;
          poisoned[walk]     <= 1'b0;
          reissue_wait[walk] <= 1'b0;
          poison_count[walk] <= 2'd0;
        end
      end else if (poison_hit[walk]) begin
        poisoned[walk]     <= 1'b1;
        poison_count[walk] <= count_plus;
      end
    end

    // VMID of the issued walk, on a clock gated by the issue
    logic        row_clk;
    logic [15:0] row_vmid;

    stlb_clock_gate u_gate (
      .clk     (clk),
      .enable  (issue_select[walk]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_vmid <= issue_vmid;
    end

    assign vmid[walk] = row_vmid;
  end

  // Head beat lookup: a walk waiting to be issued again owns no beat
  assign lookup_outstanding = |(outstanding & ~reissue_wait & lookup_select);
  assign lookup_poisoned = |(poisoned_now & lookup_select);

  // Walks that own beats at this edge, by walk ID, registered for the beat queue: outstanding, owning beats and
  // not issued at this edge, before this edge's grant. An ID with no row (bits 3:0 of 7 or more) has 0.
  for (genvar id = 0; id < 64; id++) begin : g_no_row
    if (id % 16 >= stlb_pkg::MQ_ENTRIES) begin : g_none
      assign beat_owner[id] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      owner_q <= '0;
    else
      owner_q <= beat_owner;
  end

  // Hold from the third poisoning until the unpoisoned grant ends the walk
  always_comb begin
    inv_hold = 1'b0;
    for (int walk = 0; walk < WALKS; walk++)
      inv_hold = inv_hold | (outstanding[walk] & (poison_count[walk] == 2'd3));
  end

endmodule
