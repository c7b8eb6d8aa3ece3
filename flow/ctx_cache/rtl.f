rtl/ctx_pkg.sv
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/reset_sync.sv
rtl/data_ram.sv
rtl/tag_ram.sv
rtl/bank_gated_register.sv
rtl/bank_input_queue.sv
rtl/bank_lock_table.sv
rtl/bank_tags.sv
rtl/bank_miss.sv
rtl/bank_data.sv
rtl/bank_response.sv
rtl/ctx_bank.sv
rtl/ctx_port.sv
rtl/ctx_column.sv
rtl/ctx_rsp_merge.sv
rtl/ctx_miss_queue.sv
rtl/ctx_writeback.sv
rtl/ctx_regs.sv
rtl/ctx_ahb_slave.sv
rtl/ctx_cache.sv
