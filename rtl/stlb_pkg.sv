// Shared sizes and codes of Jekabpils-STLB
package stlb_pkg;

  // Miss-queue entries a bank (accepted range 6 to 12)
  localparam int MQ_ENTRIES = 7;

  // Retry buffer of a bank
  localparam int RETRY_ENTRIES = 8;

  // Bank slot kinds
  localparam logic [2:0] SLOT_LOOKUP = 3'd0;
  localparam logic [2:0] SLOT_FILL = 3'd1;
  localparam logic [2:0] SLOT_INV_ALL = 3'd2;
  localparam logic [2:0] SLOT_INV_VMID = 3'd3;
  localparam logic [2:0] SLOT_INV_ADDR = 3'd4;
  localparam logic [2:0] SLOT_INV_GPA = 3'd5;
  localparam logic [2:0] SLOT_REPLAY = 3'd6;

  // Walker beat kinds
  localparam logic [2:0] BEAT_FINAL_4K = 3'd0;
  localparam logic [2:0] BEAT_FINAL_2M = 3'd1;
  localparam logic [2:0] BEAT_FAULT = 3'd2;
  localparam logic [2:0] BEAT_STAGE2 = 3'd3;
  localparam logic [2:0] BEAT_PARTIAL = 3'd4;

  // Invalidation kinds
  localparam logic [1:0] INV_ALL = 2'd0;
  localparam logic [1:0] INV_VMID = 2'd1;
  localparam logic [1:0] INV_ADDR = 2'd2;
  localparam logic [1:0] INV_GPA = 2'd3;

endpackage
