rtl/stlb_pkg.sv
rtl/stlb.sv
rtl/stlb_apb_slave.sv
rtl/stlb_bank.sv
rtl/stlb_bank_lookup.sv
rtl/stlb_bank_miss_queue.sv
rtl/stlb_bank_retry.sv
rtl/stlb_bank_sweep.sv
rtl/stlb_bank_waiters.sv
rtl/stlb_clock_gate.sv
rtl/stlb_csr.sv
rtl/stlb_fill_input.sv
rtl/stlb_inv_unit.sv
rtl/stlb_large_array.sv
rtl/stlb_partial_walk_cache.sv
rtl/stlb_reset_sync.sv
rtl/stlb_response.sv
rtl/stlb_slot_arbiter.sv
rtl/stlb_sram_256x128.sv
rtl/stlb_sram_64x256.sv
rtl/stlb_stage2_tlb.sv
rtl/stlb_sync.sv
rtl/stlb_walk_issue.sv
rtl/stlb_walk_table.sv
rtl/stlb_walk_unit.sv
