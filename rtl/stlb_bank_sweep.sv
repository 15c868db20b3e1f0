// Set sweeps of the bank's invalidations, and its large-page flag
//
// A VMID or guest physical invalidation, or an address invalidation while the
// large-page flag is set, reads all four ways of one set a cycle from set 0 to
// set 255 and clears at L3 what matches. A slot that reaches L2 during a sweep
// holds the sweep for that cycle, since the way macros have one port. The flag
// says that a 4 KB piece of a larger guest page may be stored in the bank.
module stlb_bank_sweep (
  input  logic         clk,
  input  logic         rst_n,

  // invalidation slot at L2
  input  logic         start_vmid,
  input  logic         start_addr,
  input  logic [47:12] inv_page,
  input  logic [15:0]  inv_vmid,
  input  logic [11:0]  inv_pcid,
  input  logic         clear_all,
  input  logic         slot_busy,

  // large-page flag
  input  logic         large_piece,
  output logic         large_flag,

  // sweep step at L2
  output logic         active,
  output logic         step,
  output logic [7:0]   step_set,
  output logic         step_addr,
  output logic [47:12] step_page,
  output logic [15:0]  step_vmid,
  output logic [11:0]  step_pcid
);

  logic start;

  assign start = start_vmid | (start_addr & large_flag);
  assign step = active & !slot_busy;

  // sweep state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step_set <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      step_set <= 8'd0;
    end else if (step) begin
      active <= step_set != 8'd255;
      step_set <= step_set + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_addr <= start_addr;
      step_page <= inv_page;
      step_vmid <= inv_vmid;
      step_pcid <= inv_pcid;
    end
  end

  // large-page flag
  always_ff @(posedge clk) begin
    if (!rst_n || clear_all)
      large_flag <= 1'b0;
    else if (large_piece)
      large_flag <= 1'b1;
  end

endmodule
