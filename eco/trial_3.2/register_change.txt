# STATUS bit 2 on a spare register, written by eco/trial_3.2/register_change.py
net eco_known_beat_n
net eco_beat_dropped
net eco_status_write_n
net eco_status_clear
net eco_status_keep
net eco_status_enable
net eco_status_enable_n
net eco_status_next
net eco_status
net eco_status_select_n
net eco_status_read
net eco_status_clear_far
net eco_status_far
# dropped beat, beside the miss table's read channel
disconnect spare_38_inv_1 A
connect spare_38_inv_1 A u_miss_table._05502_
connect spare_38_inv_1 Y eco_known_beat_n
disconnect spare_38_nor2_3 A
connect spare_38_nor2_3 A eco_known_beat_n
disconnect spare_38_nor2_3 B
connect spare_38_nor2_3 B u_miss_table._06144_
connect spare_38_nor2_3 Y eco_beat_dropped
# write of 1 to STATUS bit 2, beside the quota registers
disconnect spare_27_nand3_1 A
connect spare_27_nand3_1 A u_quota_regs._122_
disconnect spare_27_nand3_1 B
connect spare_27_nand3_1 B u_quota_regs._220_
disconnect spare_27_nand3_1 C
connect spare_27_nand3_1 C net1110
connect spare_27_nand3_1 Y eco_status_write_n
disconnect spare_27_nor2_1 A
connect spare_27_nor2_1 A eco_status_write_n
disconnect spare_27_nor2_1 B
connect spare_27_nor2_1 B u_apb_regs._131_
connect spare_27_nor2_1 Y eco_status_clear
disconnect spare_27_buf4_1 A
connect spare_27_buf4_1 A eco_status_clear
connect spare_27_buf4_1 Y eco_status_clear_far
# load enable and register of spare_38
disconnect spare_38_nor2_2 A
connect spare_38_nor2_2 A eco_beat_dropped
disconnect spare_38_nor2_2 B
connect spare_38_nor2_2 B eco_status_clear_far
connect spare_38_nor2_2 Y eco_status_keep
disconnect spare_38_nand2_3 A
connect spare_38_nand2_3 A _1511_
disconnect spare_38_nand2_3 B
connect spare_38_nand2_3 B eco_status_keep
connect spare_38_nand2_3 Y eco_status_enable
disconnect spare_38_muxinv_1 A
connect spare_38_muxinv_1 A eco_status_enable
connect spare_38_muxinv_1 Y eco_status_enable_n
disconnect spare_38_muxinv_2 A
connect spare_38_muxinv_2 A spare_38_flop_1_scan_QN
connect spare_38_muxinv_2 Y eco_status
disconnect spare_38_mux_1 A1
connect spare_38_mux_1 A1 _1511_
disconnect spare_38_mux_1 A2
connect spare_38_mux_1 A2 eco_beat_dropped
disconnect spare_38_mux_1 B1
connect spare_38_mux_1 B1 eco_status_enable_n
disconnect spare_38_mux_1 B2
connect spare_38_mux_1 B2 eco_status
connect spare_38_mux_1 Y eco_status_next
disconnect spare_38_flop_1 D
connect spare_38_flop_1 D eco_status_next
# read back at 0x20, beside the read data's AO221
disconnect spare_38_buf4_1 A
connect spare_38_buf4_1 A eco_status
connect spare_38_buf4_1 Y eco_status_far
disconnect spare_27_nand2_4 A
connect spare_27_nand2_4 A u_quota_regs._220_
disconnect spare_27_nand2_4 B
connect spare_27_nand2_4 B eco_status_far
connect spare_27_nand2_4 Y eco_status_select_n
disconnect spare_27_nand2_3 A
connect spare_27_nand2_3 A eco_status_select_n
disconnect spare_27_nand2_3 B
connect spare_27_nand2_3 B u_quota_regs._201_
connect spare_27_nand2_3 Y eco_status_read
disconnect u_quota_regs._525_ C
connect u_quota_regs._525_ C eco_status_read
