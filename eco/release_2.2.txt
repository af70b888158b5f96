# Release 2.2: a load after a failed fill takes zero where no older store
# of its thread writes. Written by eco/spare_changes.py from release 2.1's
# final netlist, DEF and input slacks; do not edit.
# pipe 0: no_error to the store buffer
net eco_error_0
net eco_source0_0
net eco_no_error_local_0
disconnect spare_62_inv_1 A
connect spare_62_inv_1 A g_pipe\[0\].u_pipe._0004_
connect spare_62_inv_1 Y eco_error_0
disconnect spare_62_inv_2 A
connect spare_62_inv_2 A g_pipe\[0\].u_pipe._0069_
connect spare_62_inv_2 Y eco_source0_0
net eco_no_error_formed_0
disconnect spare_62_nand3_1 A
connect spare_62_nand3_1 A eco_error_0
disconnect spare_62_nand3_1 B
connect spare_62_nand3_1 B eco_source0_0
disconnect spare_62_nand3_1 C
connect spare_62_nand3_1 C g_pipe\[0\].u_pipe._0070_
connect spare_62_nand3_1 Y eco_no_error_formed_0
disconnect spare_62_buf4_1 A
connect spare_62_buf4_1 A eco_no_error_formed_0
connect spare_62_buf4_1 Y eco_no_error_local_0
net eco_no_error_0
disconnect spare_32_buf4_1 A
connect spare_32_buf4_1 A eco_no_error_local_0
connect spare_32_buf4_1 Y eco_no_error_0
# pipe 0 byte 0: gate u_store_buffer._13816_ pin A with no_error
net eco_writer_term_n_0_0
net eco_writer_term_0_0
disconnect spare_32_nand2_1 A
connect spare_32_nand2_1 A u_store_buffer._05931_
disconnect spare_32_nand2_1 B
connect spare_32_nand2_1 B eco_no_error_0
connect spare_32_nand2_1 Y eco_writer_term_n_0_0
disconnect spare_32_inv_1 A
connect spare_32_inv_1 A eco_writer_term_n_0_0
connect spare_32_inv_1 Y eco_writer_term_0_0
disconnect u_store_buffer._13816_ A
connect u_store_buffer._13816_ A eco_writer_term_0_0
# pipe 0 byte 1: gate u_store_buffer._13566_ pin D with no_error
net eco_writer_term_n_0_1
net eco_writer_term_0_1
disconnect spare_32_nand2_2 A
connect spare_32_nand2_2 A u_store_buffer._04345_
disconnect spare_32_nand2_2 B
connect spare_32_nand2_2 B eco_no_error_0
connect spare_32_nand2_2 Y eco_writer_term_n_0_1
disconnect spare_32_inv_2 A
connect spare_32_inv_2 A eco_writer_term_n_0_1
connect spare_32_inv_2 Y eco_writer_term_0_1
disconnect u_store_buffer._13566_ D
connect u_store_buffer._13566_ D eco_writer_term_0_1
# pipe 0 byte 2: gate remap11642 pin B with no_error
net eco_writer_term_n_0_2
net eco_writer_term_0_2
disconnect spare_32_oai21_1 A1
connect spare_32_oai21_1 A1 u_store_buffer._05714_
disconnect spare_32_oai21_1 B
connect spare_32_oai21_1 B eco_no_error_0
connect spare_32_oai21_1 Y eco_writer_term_n_0_2
disconnect spare_32_nor2_1 A
connect spare_32_nor2_1 A eco_writer_term_n_0_2
connect spare_32_nor2_1 Y eco_writer_term_0_2
disconnect remap11642 B
connect remap11642 B eco_writer_term_0_2
# pipe 0 byte 3: gate u_store_buffer._13621_ pin B with no_error
net eco_writer_term_n_0_3
net eco_writer_term_0_3
disconnect spare_36_nand2_1 A
connect spare_36_nand2_1 A u_store_buffer._05742_
disconnect spare_36_nand2_1 B
connect spare_36_nand2_1 B eco_no_error_0
connect spare_36_nand2_1 Y eco_writer_term_n_0_3
disconnect spare_32_nor2_2 A
connect spare_32_nor2_2 A eco_writer_term_n_0_3
connect spare_32_nor2_2 Y eco_writer_term_0_3
disconnect u_store_buffer._13621_ B
connect u_store_buffer._13621_ B eco_writer_term_0_3
# pipe 0 byte 4: gate remap11643 pin D with no_error
net eco_writer_term_n_0_4
net eco_writer_term_0_4
disconnect spare_36_nand2_2 A
connect spare_36_nand2_2 A u_store_buffer._04401_
disconnect spare_36_nand2_2 B
connect spare_36_nand2_2 B eco_no_error_0
connect spare_36_nand2_2 Y eco_writer_term_n_0_4
disconnect spare_36_inv_1 A
connect spare_36_inv_1 A eco_writer_term_n_0_4
connect spare_36_inv_1 Y eco_writer_term_0_4
disconnect remap11643 D
connect remap11643 D eco_writer_term_0_4
# pipe 0 byte 5: gate u_store_buffer._13847_ pin C with no_error
net eco_writer_term_n_0_5
net eco_writer_term_0_5
disconnect spare_31_nand2_1 A
connect spare_31_nand2_1 A u_store_buffer._04583_
disconnect spare_31_nand2_1 B
connect spare_31_nand2_1 B eco_no_error_0
connect spare_31_nand2_1 Y eco_writer_term_n_0_5
disconnect spare_31_inv_2 A
connect spare_31_inv_2 A eco_writer_term_n_0_5
connect spare_31_inv_2 Y eco_writer_term_0_5
disconnect u_store_buffer._13847_ C
connect u_store_buffer._13847_ C eco_writer_term_0_5
# pipe 0 byte 6: gate u_store_buffer._13905_ pin C with no_error
net eco_writer_term_n_0_6
net eco_writer_term_0_6
disconnect spare_31_nand2_2 A
connect spare_31_nand2_2 A u_store_buffer._03404_
disconnect spare_31_nand2_2 B
connect spare_31_nand2_2 B eco_no_error_0
connect spare_31_nand2_2 Y eco_writer_term_n_0_6
disconnect spare_31_inv_1 A
connect spare_31_inv_1 A eco_writer_term_n_0_6
connect spare_31_inv_1 Y eco_writer_term_0_6
disconnect u_store_buffer._13905_ C
connect u_store_buffer._13905_ C eco_writer_term_0_6
# pipe 0 byte 7: gate remap10640 pin B with no_error
net eco_writer_term_n_0_7
net eco_writer_term_0_7
disconnect spare_27_nand2_1 A
connect spare_27_nand2_1 A net10556
disconnect spare_27_nand2_1 B
connect spare_27_nand2_1 B eco_no_error_0
connect spare_27_nand2_1 Y eco_writer_term_n_0_7
disconnect spare_27_inv_2 A
connect spare_27_inv_2 A eco_writer_term_n_0_7
connect spare_27_inv_2 Y eco_writer_term_0_7
disconnect remap10640 B
connect remap10640 B eco_writer_term_0_7
# pipe 1: no_error to the store buffer
net eco_no_error_1
disconnect spare_31_buf4_1 A
connect spare_31_buf4_1 A g_pipe\[1\].u_pipe._0859_
connect spare_31_buf4_1 Y eco_no_error_1
# pipe 1 byte 0: gate remap10672 pin A with no_error
net eco_writer_term_n_1_0
net eco_writer_term_1_0
disconnect spare_21_nand2_1 A
connect spare_21_nand2_1 A net10570
disconnect spare_21_nand2_1 B
connect spare_21_nand2_1 B eco_no_error_1
connect spare_21_nand2_1 Y eco_writer_term_n_1_0
disconnect spare_31_nor2_2 A
connect spare_31_nor2_2 A eco_writer_term_n_1_0
connect spare_31_nor2_2 Y eco_writer_term_1_0
disconnect remap10672 A
connect remap10672 A eco_writer_term_1_0
# pipe 1 byte 1: gate u_store_buffer._13777_ pin E with no_error
net eco_writer_term_n_1_1
net eco_writer_term_1_1
disconnect spare_32_nand3_1 A
connect spare_32_nand3_1 A u_store_buffer._04490_
disconnect spare_32_nand3_1 B
connect spare_32_nand3_1 B eco_no_error_1
disconnect spare_32_nand3_1 C
connect spare_32_nand3_1 C eco_no_error_1
connect spare_32_nand3_1 Y eco_writer_term_n_1_1
disconnect spare_32_aoi21_1 B
connect spare_32_aoi21_1 B eco_writer_term_n_1_1
connect spare_32_aoi21_1 Y eco_writer_term_1_1
disconnect u_store_buffer._13777_ E
connect u_store_buffer._13777_ E eco_writer_term_1_1
# pipe 1 byte 2: gate remap10616 pin A with no_error
net eco_writer_term_n_1_2
net eco_writer_term_1_2
disconnect spare_27_nand2_2 A
connect spare_27_nand2_2 A net10548
disconnect spare_27_nand2_2 B
connect spare_27_nand2_2 B eco_no_error_1
connect spare_27_nand2_2 Y eco_writer_term_n_1_2
disconnect spare_27_inv_1 A
connect spare_27_inv_1 A eco_writer_term_n_1_2
connect spare_27_inv_1 Y eco_writer_term_1_2
disconnect remap10616 A
connect remap10616 A eco_writer_term_1_2
# pipe 1 byte 3: gate u_store_buffer._13967_ pin C with no_error
net eco_writer_term_n_1_3
net eco_writer_term_1_3
disconnect spare_21_nand2_2 A
connect spare_21_nand2_2 A u_store_buffer._04641_
disconnect spare_21_nand2_2 B
connect spare_21_nand2_2 B eco_no_error_1
connect spare_21_nand2_2 Y eco_writer_term_n_1_3
disconnect spare_31_nor2_1 A
connect spare_31_nor2_1 A eco_writer_term_n_1_3
connect spare_31_nor2_1 Y eco_writer_term_1_3
disconnect u_store_buffer._13967_ C
connect u_store_buffer._13967_ C eco_writer_term_1_3
# pipe 1 byte 4: gate remap10666 pin A with no_error
net eco_writer_term_n_1_4
net eco_writer_term_1_4
disconnect spare_31_oai21_1 A1
connect spare_31_oai21_1 A1 net10567
disconnect spare_31_oai21_1 B
connect spare_31_oai21_1 B eco_no_error_1
connect spare_31_oai21_1 Y eco_writer_term_n_1_4
disconnect spare_21_inv_2 A
connect spare_21_inv_2 A eco_writer_term_n_1_4
connect spare_21_inv_2 Y eco_writer_term_1_4
disconnect remap10666 A
connect remap10666 A eco_writer_term_1_4
# pipe 1 byte 5: gate remap10668 pin A with no_error
net eco_writer_term_n_1_5
net eco_writer_term_1_5
disconnect spare_31_nand3_1 A
connect spare_31_nand3_1 A net10568
disconnect spare_31_nand3_1 B
connect spare_31_nand3_1 B eco_no_error_1
disconnect spare_31_nand3_1 C
connect spare_31_nand3_1 C eco_no_error_1
connect spare_31_nand3_1 Y eco_writer_term_n_1_5
disconnect spare_21_inv_1 A
connect spare_21_inv_1 A eco_writer_term_n_1_5
connect spare_21_inv_1 Y eco_writer_term_1_5
disconnect remap10668 A
connect remap10668 A eco_writer_term_1_5
# pipe 1 byte 6: gate remap10642 pin A with no_error
net eco_writer_term_n_1_6
net eco_writer_term_1_6
disconnect spare_21_oai21_1 A1
connect spare_21_oai21_1 A1 u_store_buffer._06130_
disconnect spare_21_oai21_1 B
connect spare_21_oai21_1 B eco_no_error_1
connect spare_21_oai21_1 Y eco_writer_term_n_1_6
disconnect spare_31_aoi21_1 B
connect spare_31_aoi21_1 B eco_writer_term_n_1_6
connect spare_31_aoi21_1 Y eco_writer_term_1_6
disconnect remap10642 A
connect remap10642 A eco_writer_term_1_6
# pipe 1 byte 7: gate u_store_buffer._14047_ pin D with no_error
net eco_writer_term_n_1_7
net eco_writer_term_1_7
disconnect spare_36_oai21_1 A1
connect spare_36_oai21_1 A1 u_store_buffer._04690_
disconnect spare_36_oai21_1 B
connect spare_36_oai21_1 B eco_no_error_1
connect spare_36_oai21_1 Y eco_writer_term_n_1_7
disconnect spare_36_inv_2 A
connect spare_36_inv_2 A eco_writer_term_n_1_7
connect spare_36_inv_2 Y eco_writer_term_1_7
disconnect u_store_buffer._14047_ D
connect u_store_buffer._14047_ D eco_writer_term_1_7
