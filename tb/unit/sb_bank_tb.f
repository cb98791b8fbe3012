rtl/sb_pkg.sv
rtl/sb_clock_gate.sv
rtl/sb_data_ram.sv
rtl/macros/fakeregfile_64x64.sv
tb/models/icg_model.sv
rtl/sb_bank_entry.sv
rtl/sb_bank_ack_queue.sv
rtl/sb_bank.sv
tb/unit/sb_bank_tb.sv
