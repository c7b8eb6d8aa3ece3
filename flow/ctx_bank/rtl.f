rtl/ctx_pkg.sv
rtl/clock_gate.sv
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
