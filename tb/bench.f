sim/fakeram_256x64.sv
sim/fakeram7_128x64.sv
sim/ICGx2_ASAP7_75t_L.sv
sim/INVx1_ASAP7_75t_L.sv
sim/AND2x2_ASAP7_75t_L.sv
sim/OR2x2_ASAP7_75t_L.sv
rtl/lsu_pkg.sv
rtl/lsu_sram_256x64.sv
rtl/lsu_sram_128x64.sv
rtl/lsu_clock_gate.sv
rtl/lsu_sync.sv
rtl/lsu_reset_sync.sv
rtl/lsu_apb_regs.sv
rtl/lsu_quota_regs.sv
rtl/lsu_tag_array.sv
rtl/lsu_bank.sv
rtl/lsu_line_state.sv
rtl/lsu_bank_arbiter.sv
rtl/lsu_load_buffer.sv
rtl/lsu_store_buffer.sv
rtl/lsu_writeback.sv
rtl/lsu_miss_table.sv
rtl/lsu_pipe.sv
rtl/lsu.sv
model/lsu_ref_model.sv
tb/lsu_tb_pkg.sv
tb/lsu_request_driver.sv
tb/lsu_scoreboard.sv
tb/lsu_l2_model.sv
tb/lsu_apb_driver.sv
tb/lsu_tb.sv
tb/lsu_gate_check.sv
