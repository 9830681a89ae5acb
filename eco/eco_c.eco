# ECO C on the spared base: overrun flags in STATUS [27:24] and ID 0x5452_4402
# written by scripts/eco_c.py from build/lp/layout/trace_decoder.v
# spares taken: sg13g2_a21oi_1 4, sg13g2_and4_1 2, sg13g2_buf_4 1, sg13g2_buf_8 4, sg13g2_inv_1 20, sg13g2_mux2_1 20, sg13g2_nor2_1 16, sg13g2_nor3_1 2, sg13g2_nor4_1 2, sg13g2_sdfrbpq_1 4

# STATUS_read_select_copy
net eco_c_STATUS_read_select_copy
connect spare_west_3_24 X eco_c_STATUS_read_select_copy
connect spare_west_3_24 A _11461_
# lane0_tcode_high_zero
net eco_c_lane0_tcode_high_zero
connect spare_decoder0_1_21 Y eco_c_lane0_tcode_high_zero
connect spare_decoder0_1_21 A u_field_decoder0.decoded\[138\]
connect spare_decoder0_1_21 B u_field_decoder0.decoded\[137\]
connect spare_decoder0_1_21 C u_field_decoder0.decoded\[135\]
connect spare_decoder0_1_21 D u_field_decoder0.decoded\[134\]
# lane0_low_zero
net eco_c_lane0_low_zero
connect spare_decoder0_0_20 Y eco_c_lane0_low_zero
connect spare_decoder0_0_20 A u_field_decoder0.decoded\[133\]
connect spare_decoder0_0_20 B u_field_decoder0.decoded\[132\]
connect spare_decoder0_0_20 C u_field_decoder0.decoded\[131\]
# lane0_error
net eco_c_lane0_error
connect spare_decoder0_0_22 X eco_c_lane0_error
connect spare_decoder0_0_22 A eco_c_lane0_tcode_high_zero
connect spare_decoder0_0_22 B eco_c_lane0_low_zero
connect spare_decoder0_0_22 C u_field_decoder0.decoded\[136\]
connect spare_decoder0_0_22 D u_field_decoder0.decoded\[140\]
# lane0_src0_low
net eco_c_lane0_src0_low
connect spare_decoder0_0_4 Y eco_c_lane0_src0_low
connect spare_decoder0_0_4 A u_field_decoder0.decoded\[129\]
# lane0_src1_low
net eco_c_lane0_src1_low
connect spare_decoder0_0_3 Y eco_c_lane0_src1_low
connect spare_decoder0_0_3 A u_field_decoder0.decoded\[130\]
# lane0_src0_high
net eco_c_lane0_src0_high
connect spare_decoder0_0_2 Y eco_c_lane0_src0_high
connect spare_decoder0_0_2 A eco_c_lane0_src0_low
# lane0_src1_high
net eco_c_lane0_src1_high
connect spare_decoder0_0_1 Y eco_c_lane0_src1_high
connect spare_decoder0_0_1 A eco_c_lane0_src1_low
# lane0_src_is_0
net eco_c_lane0_src_is_0
connect spare_decoder0_0_7 Y eco_c_lane0_src_is_0
connect spare_decoder0_0_7 A eco_c_lane0_src1_high
connect spare_decoder0_0_7 B eco_c_lane0_src0_high
# lane0_error_core0
net eco_c_lane0_error_core0
connect spare_decoder0_0_10 X eco_c_lane0_error_core0
connect spare_decoder0_0_10 A1 eco_c_lane0_src_is_0
connect spare_decoder0_0_10 S eco_c_lane0_error
# lane0_src_is_1
net eco_c_lane0_src_is_1
connect spare_decoder0_0_6 Y eco_c_lane0_src_is_1
connect spare_decoder0_0_6 A eco_c_lane0_src1_high
connect spare_decoder0_0_6 B eco_c_lane0_src0_low
# lane0_error_core1
net eco_c_lane0_error_core1
connect spare_decoder0_0_9 X eco_c_lane0_error_core1
connect spare_decoder0_0_9 A1 eco_c_lane0_src_is_1
connect spare_decoder0_0_9 S eco_c_lane0_error
# lane0_src_is_2
net eco_c_lane0_src_is_2
connect spare_decoder0_0_5 Y eco_c_lane0_src_is_2
connect spare_decoder0_0_5 A eco_c_lane0_src1_low
connect spare_decoder0_0_5 B eco_c_lane0_src0_high
# lane0_error_core2
net eco_c_lane0_error_core2
connect spare_decoder0_0_11 X eco_c_lane0_error_core2
connect spare_decoder0_0_11 A1 eco_c_lane0_src_is_2
connect spare_decoder0_0_11 S eco_c_lane0_error
# lane0_src_is_3
net eco_c_lane0_src_is_3
connect spare_decoder0_0_8 Y eco_c_lane0_src_is_3
connect spare_decoder0_0_8 A eco_c_lane0_src1_low
connect spare_decoder0_0_8 B eco_c_lane0_src0_low
# lane0_error_core3
net eco_c_lane0_error_core3
connect spare_decoder0_0_12 X eco_c_lane0_error_core3
connect spare_decoder0_0_12 A1 eco_c_lane0_src_is_3
connect spare_decoder0_0_12 S eco_c_lane0_error
# lane1_tcode_high_zero
net eco_c_lane1_tcode_high_zero
connect spare_decoder1_1_21 Y eco_c_lane1_tcode_high_zero
connect spare_decoder1_1_21 A u_field_decoder1.decoded\[138\]
connect spare_decoder1_1_21 B u_field_decoder1.decoded\[137\]
connect spare_decoder1_1_21 C u_field_decoder1.decoded\[135\]
connect spare_decoder1_1_21 D u_field_decoder1.decoded\[134\]
# lane1_low_zero
net eco_c_lane1_low_zero
connect spare_decoder1_1_20 Y eco_c_lane1_low_zero
connect spare_decoder1_1_20 A u_field_decoder1.decoded\[133\]
connect spare_decoder1_1_20 B u_field_decoder1.decoded\[132\]
connect spare_decoder1_1_20 C u_field_decoder1.decoded\[131\]
# lane1_error
net eco_c_lane1_error
connect spare_decoder1_1_22 X eco_c_lane1_error
connect spare_decoder1_1_22 A eco_c_lane1_tcode_high_zero
connect spare_decoder1_1_22 B eco_c_lane1_low_zero
connect spare_decoder1_1_22 C u_field_decoder1.decoded\[136\]
connect spare_decoder1_1_22 D u_field_decoder1.decoded\[140\]
# lane1_src0_low
net eco_c_lane1_src0_low
connect spare_decoder1_1_1 Y eco_c_lane1_src0_low
connect spare_decoder1_1_1 A u_field_decoder1.decoded\[129\]
# lane1_src1_low
net eco_c_lane1_src1_low
connect spare_decoder1_1_0 Y eco_c_lane1_src1_low
connect spare_decoder1_1_0 A u_field_decoder1.decoded\[130\]
# lane1_src0_high
net eco_c_lane1_src0_high
connect spare_decoder1_1_2 Y eco_c_lane1_src0_high
connect spare_decoder1_1_2 A eco_c_lane1_src0_low
# lane1_src1_high
net eco_c_lane1_src1_high
connect spare_decoder1_1_4 Y eco_c_lane1_src1_high
connect spare_decoder1_1_4 A eco_c_lane1_src1_low
# lane1_src_is_0
net eco_c_lane1_src_is_0
connect spare_decoder1_1_8 Y eco_c_lane1_src_is_0
connect spare_decoder1_1_8 A eco_c_lane1_src1_high
connect spare_decoder1_1_8 B eco_c_lane1_src0_high
# lane1_error_core0
net eco_c_lane1_error_core0
connect spare_decoder1_1_12 X eco_c_lane1_error_core0
connect spare_decoder1_1_12 A1 eco_c_lane1_src_is_0
connect spare_decoder1_1_12 S eco_c_lane1_error
# lane1_src_is_1
net eco_c_lane1_src_is_1
connect spare_decoder1_1_5 Y eco_c_lane1_src_is_1
connect spare_decoder1_1_5 A eco_c_lane1_src1_high
connect spare_decoder1_1_5 B eco_c_lane1_src0_low
# lane1_error_core1
net eco_c_lane1_error_core1
connect spare_decoder1_1_11 X eco_c_lane1_error_core1
connect spare_decoder1_1_11 A1 eco_c_lane1_src_is_1
connect spare_decoder1_1_11 S eco_c_lane1_error
# lane1_src_is_2
net eco_c_lane1_src_is_2
connect spare_decoder1_1_6 Y eco_c_lane1_src_is_2
connect spare_decoder1_1_6 A eco_c_lane1_src1_low
connect spare_decoder1_1_6 B eco_c_lane1_src0_high
# lane1_error_core2
net eco_c_lane1_error_core2
connect spare_decoder1_1_9 X eco_c_lane1_error_core2
connect spare_decoder1_1_9 A1 eco_c_lane1_src_is_2
connect spare_decoder1_1_9 S eco_c_lane1_error
# lane1_src_is_3
net eco_c_lane1_src_is_3
connect spare_decoder1_1_7 Y eco_c_lane1_src_is_3
connect spare_decoder1_1_7 A eco_c_lane1_src1_low
connect spare_decoder1_1_7 B eco_c_lane1_src0_low
# lane1_error_core3
net eco_c_lane1_error_core3
connect spare_decoder1_1_10 X eco_c_lane1_error_core3
connect spare_decoder1_1_10 A1 eco_c_lane1_src_is_3
connect spare_decoder1_1_10 S eco_c_lane1_error
# no_error_core0
net eco_c_no_error_core0
connect spare_state_2_8 Y eco_c_no_error_core0
connect spare_state_2_8 A eco_c_lane0_error_core0
connect spare_state_2_8 B eco_c_lane1_error_core0
# error_core0
net eco_c_error_core0
connect spare_state_2_0 Y eco_c_error_core0
connect spare_state_2_0 A eco_c_no_error_core0
# error_core0_west
net eco_c_error_core0_west
connect spare_state_2_25 X eco_c_error_core0_west
connect spare_state_2_25 A eco_c_error_core0
# no_error_core1
net eco_c_no_error_core1
connect spare_state_2_6 Y eco_c_no_error_core1
connect spare_state_2_6 A eco_c_lane0_error_core1
connect spare_state_2_6 B eco_c_lane1_error_core1
# error_core1
net eco_c_error_core1
connect spare_state_2_1 Y eco_c_error_core1
connect spare_state_2_1 A eco_c_no_error_core1
# error_core1_west
net eco_c_error_core1_west
connect spare_state_1_25 X eco_c_error_core1_west
connect spare_state_1_25 A eco_c_error_core1
# no_error_core2
net eco_c_no_error_core2
connect spare_state_2_5 Y eco_c_no_error_core2
connect spare_state_2_5 A eco_c_lane0_error_core2
connect spare_state_2_5 B eco_c_lane1_error_core2
# error_core2
net eco_c_error_core2
connect spare_state_2_2 Y eco_c_error_core2
connect spare_state_2_2 A eco_c_no_error_core2
# error_core2_west
net eco_c_error_core2_west
connect spare_state_0_25 X eco_c_error_core2_west
connect spare_state_0_25 A eco_c_error_core2
# no_error_core3
net eco_c_no_error_core3
connect spare_state_2_7 Y eco_c_no_error_core3
connect spare_state_2_7 A eco_c_lane0_error_core3
connect spare_state_2_7 B eco_c_lane1_error_core3
# error_core3
net eco_c_error_core3
connect spare_state_2_3 Y eco_c_error_core3
connect spare_state_2_3 A eco_c_no_error_core3
# error_core3_west
net eco_c_error_core3_west
connect spare_state_3_25 X eco_c_error_core3_west
connect spare_state_3_25 A eco_c_error_core3
# keep_core0
net eco_c_keep_core0
connect spare_west_2_14 Y eco_c_keep_core0
connect spare_west_2_14 A1 _12623_
connect spare_west_2_14 A2 u_register_ring.command_data\[24\]
connect spare_west_2_14 B1 _01919_
# held_core0
net eco_c_held_core0
connect spare_west_2_10 X eco_c_held_core0
connect spare_west_2_10 A1 spare_west_0_28_scan
connect spare_west_2_10 S eco_c_keep_core0
# not_next_core0
net eco_c_not_next_core0
connect spare_west_2_6 Y eco_c_not_next_core0
connect spare_west_2_6 A eco_c_error_core0_west
connect spare_west_2_6 B eco_c_held_core0
# next_core0
net eco_c_next_core0
connect spare_west_2_4 Y eco_c_next_core0
connect spare_west_2_4 A eco_c_not_next_core0
# overrun flag of core 0
connect spare_west_0_28 D eco_c_next_core0
# read_core0
net eco_c_read_core0
connect spare_west_2_11 X eco_c_read_core0
connect spare_west_2_11 A1 spare_west_0_28_scan
connect spare_west_2_11 S eco_c_STATUS_read_select_copy
# not_read_core0
net eco_c_not_read_core0
connect spare_west_2_3 Y eco_c_not_read_core0
connect spare_west_2_3 A eco_c_read_core0
# read_term_bit24
net eco_c_read_term_bit24
connect spare_west_2_12 X eco_c_read_term_bit24
connect spare_west_2_12 A1 eco_c_not_read_core0
connect spare_west_2_12 S _11897_
connect _24468_ A eco_c_read_term_bit24
# keep_core1
net eco_c_keep_core1
connect spare_west_1_14 Y eco_c_keep_core1
connect spare_west_1_14 A1 _12623_
connect spare_west_1_14 A2 u_register_ring.command_data\[25\]
connect spare_west_1_14 B1 _01919_
# held_core1
net eco_c_held_core1
connect spare_west_2_9 X eco_c_held_core1
connect spare_west_2_9 A1 spare_west_2_28_scan
connect spare_west_2_9 S eco_c_keep_core1
# not_next_core1
net eco_c_not_next_core1
connect spare_west_1_7 Y eco_c_not_next_core1
connect spare_west_1_7 A eco_c_error_core1_west
connect spare_west_1_7 B eco_c_held_core1
# next_core1
net eco_c_next_core1
connect spare_west_2_2 Y eco_c_next_core1
connect spare_west_2_2 A eco_c_not_next_core1
# overrun flag of core 1
connect spare_west_2_28 D eco_c_next_core1
# read_core1
net eco_c_read_core1
connect spare_west_1_10 X eco_c_read_core1
connect spare_west_1_10 A1 spare_west_2_28_scan
connect spare_west_1_10 S eco_c_STATUS_read_select_copy
# not_read_core1
net eco_c_not_read_core1
connect spare_west_2_1 Y eco_c_not_read_core1
connect spare_west_2_1 A eco_c_read_core1
# read_term_bit25
net eco_c_read_term_bit25
connect spare_west_3_11 X eco_c_read_term_bit25
connect spare_west_3_11 A1 eco_c_not_read_core1
connect spare_west_3_11 S _11917_
connect _24480_ D eco_c_read_term_bit25
# keep_core2
net eco_c_keep_core2
connect spare_west_2_13 Y eco_c_keep_core2
connect spare_west_2_13 A1 _12623_
connect spare_west_2_13 A2 u_register_ring.command_data\[26\]
connect spare_west_2_13 B1 _01919_
# held_core2
net eco_c_held_core2
connect spare_west_1_9 X eco_c_held_core2
connect spare_west_1_9 A1 spare_west_2_27_scan
connect spare_west_1_9 S eco_c_keep_core2
# not_next_core2
net eco_c_not_next_core2
connect spare_west_2_7 Y eco_c_not_next_core2
connect spare_west_2_7 A eco_c_error_core2_west
connect spare_west_2_7 B eco_c_held_core2
# next_core2
net eco_c_next_core2
connect spare_west_2_0 Y eco_c_next_core2
connect spare_west_2_0 A eco_c_not_next_core2
# overrun flag of core 2
connect spare_west_2_27 D eco_c_next_core2
# read_core2
net eco_c_read_core2
connect spare_west_3_12 X eco_c_read_core2
connect spare_west_3_12 A1 spare_west_2_27_scan
connect spare_west_3_12 S eco_c_STATUS_read_select_copy
# not_read_core2
net eco_c_not_read_core2
connect spare_west_3_0 Y eco_c_not_read_core2
connect spare_west_3_0 A eco_c_read_core2
# read_term_bit26
net eco_c_read_term_bit26
connect spare_west_3_9 X eco_c_read_term_bit26
connect spare_west_3_9 A1 eco_c_not_read_core2
connect spare_west_3_9 S _11929_
connect _24492_ C eco_c_read_term_bit26
# keep_core3
net eco_c_keep_core3
connect spare_west_1_13 Y eco_c_keep_core3
connect spare_west_1_13 A1 _12623_
connect spare_west_1_13 A2 u_register_ring.command_data\[27\]
connect spare_west_1_13 B1 _01919_
# held_core3
net eco_c_held_core3
connect spare_west_1_12 X eco_c_held_core3
connect spare_west_1_12 A1 spare_west_1_28_scan
connect spare_west_1_12 S eco_c_keep_core3
# not_next_core3
net eco_c_not_next_core3
connect spare_west_1_6 Y eco_c_not_next_core3
connect spare_west_1_6 A eco_c_error_core3_west
connect spare_west_1_6 B eco_c_held_core3
# next_core3
net eco_c_next_core3
connect spare_west_1_4 Y eco_c_next_core3
connect spare_west_1_4 A eco_c_not_next_core3
# overrun flag of core 3
connect spare_west_1_28 D eco_c_next_core3
# read_core3
net eco_c_read_core3
connect spare_west_1_11 X eco_c_read_core3
connect spare_west_1_11 A1 spare_west_1_28_scan
connect spare_west_1_11 S eco_c_STATUS_read_select_copy
# not_read_core3
net eco_c_not_read_core3
connect spare_west_1_3 Y eco_c_not_read_core3
connect spare_west_1_3 A eco_c_read_core3
# read_term_bit27
net eco_c_read_term_bit27
connect spare_west_3_10 X eco_c_read_term_bit27
connect spare_west_3_10 A1 eco_c_not_read_core3
connect spare_west_3_10 S _11943_
connect _24504_ D eco_c_read_term_bit27
# ID bit 0 from 1 to 0
disconnect u_register_file.u_id.g_bit\[0\].u_high L_HI
connect u_register_file.u_id.g_bit\[0\].u_low L_LO _01950_
# ID bit 1 from 0 to 1
disconnect u_register_file.u_id.g_bit\[1\].u_low L_LO
connect u_register_file.u_id.g_bit\[1\].u_high L_HI _11507_
