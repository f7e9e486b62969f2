# Spare cells of the energy floor
function	instance	cluster	connections
floor_select_a_n	spare_south_20_nand2_0	south_20	A=u_config/_034_ B=u_config/_069_ Y=floor_select_a_n
floor_select_b_n	spare_south_20_nand2_1	south_20	A=u_config/_028_ B=u_config/_071_ Y=floor_select_b_n
floor_select	spare_south_20_nor2_0	south_20	A=floor_select_a_n B=floor_select_b_n Y=floor_select
floor_write_n	spare_south_20_o21ai_0	south_20	A1=floor_select A2=floor_select B1=u_config/address[2] Y=floor_write_n
floor_write[0]	spare_south_20_inv_0	south_20	A=floor_write_n Y=floor_write[0]
restart_request_n	spare_south_20_a21oi_0	south_20	A1=restart_request A2=restart_request B1=restart_request Y=restart_request_n
floor_restart	spare_west_00_o21ai_0	west_00	A1=restart_request_n A2=restart_request_n B1=floor_write_n Y=floor_restart
floor[0]	spare_south_21_flop_0	south_21	CLK=clknet_5_23_0_clock_tap_south_net_regs D=floor_next[0] RESET_B=u_code_store/net5353 SCE=u_code_store/net8660 SCD=u_code_store/g_byte[120].chips[4] Q=floor[0]
floor[1]	spare_south_21_flop_1	south_21	CLK=clknet_5_23_0_clock_tap_south_net_regs D=floor_next[1] RESET_B=u_code_store/net5353 SCE=u_code_store/net8660 SCD=u_code_store/g_byte[120].chips[6] Q=floor[1]
floor[2]	spare_south_21_flop_2	south_21	CLK=clknet_5_23_0_clock_tap_south_net_regs D=floor_next[2] RESET_B=u_code_store/net5353 SCE=u_code_store/net8660 SCD=u_code_store/g_byte[121].chips[0] Q=floor[2]
floor[3]	spare_west_00_flop_0	west_00	CLK=clknet_5_2__leaf_clock_tap_west_net_regs D=floor_next[3] RESET_B=u_report/net5583 SCE=u_report/net8875 SCD=decision_record[13] Q=floor[3]
floor[4]	spare_west_00_flop_1	west_00	CLK=clknet_5_2__leaf_clock_tap_west_net_regs D=floor_next[4] RESET_B=u_report/net5583 SCE=u_report/net8875 SCD=u_window/window[1019] Q=floor[4]
floor[5]	spare_west_01_flop_0	west_01	CLK=clknet_5_3__leaf_clock_tap_west_net_regs D=floor_next[5] RESET_B=u_report/net5596 SCE=u_report/net8888 SCD=slot_segment[1] Q=floor[5]
floor[6]	spare_west_01_flop_1	west_01	CLK=clknet_5_3__leaf_clock_tap_west_net_regs D=floor_next[6] RESET_B=u_report/net5596 SCE=u_report/net8888 SCD=u_code_store/g_byte[21].chips[1] Q=floor[6]
floor[7]	spare_south_20_flop_0	south_20	CLK=clknet_5_25_0_clock_tap_south_net_regs D=floor_next[7] RESET_B=net5277 SCE=net8553 SCD=pair_sum_q[382] Q=floor[7]
floor_write[1]	spare_south_21_inv_0	south_21	A=floor_write_n Y=floor_write[1]
floor_write[2]	spare_west_00_inv_0	west_00	A=floor_write_n Y=floor_write[2]
floor_write[3]	spare_west_01_inv_0	west_01	A=floor_write_n Y=floor_write[3]
floor_hold_n[0]	spare_south_21_nor2_0	south_21	A=floor_write[1] B=floor[0] Y=floor_hold_n[0]
floor_next[0]	spare_south_21_a21oi_0	south_21	A1=floor_write[1] A2=u_config/_051_ B1=floor_hold_n[0] Y=floor_next[0]
floor_load_n[1]	spare_south_21_nand2_0	south_21	A=floor_write[1] B=@u_config/code_byte[1]$_DFF_PN0_/D Y=floor_load_n[1]
floor_keep_n[1]	spare_south_21_nand2_1	south_21	A=floor_write_n B=floor[1] Y=floor_keep_n[1]
floor_next[1]	spare_south_21_o21ai_0	south_21	A1=floor_load_n[1] A2=floor_load_n[1] B1=floor_keep_n[1] Y=floor_next[1]
floor_next[2]	spare_south_21_mux2_0	south_21	S=floor_write[1] A0=floor[2] A1=@u_config/code_byte[2]$_DFF_PN0_/D X=floor_next[2]
floor_hold_n[3]	spare_west_00_nor2_0	west_00	A=floor_write[2] B=floor[3] Y=floor_hold_n[3]
floor_next[3]	spare_west_00_a21oi_0	west_00	A1=floor_write[2] A2=u_config/_088_ B1=floor_hold_n[3] Y=floor_next[3]
floor_next[4]	spare_west_00_mux2_0	west_00	S=floor_write[2] A0=floor[4] A1=@u_config/code_byte[4]$_DFF_PN0_/D X=floor_next[4]
floor_hold_n[5]	spare_west_01_nor2_0	west_01	A=floor_write[3] B=floor[5] Y=floor_hold_n[5]
floor_next[5]	spare_west_01_a21oi_0	west_01	A1=floor_write[3] A2=u_config/_079_ B1=floor_hold_n[5] Y=floor_next[5]
floor_next[6]	spare_west_01_mux2_0	west_01	S=floor_write[3] A0=floor[6] A1=@u_config/code_byte[6]$_DFF_PN0_/D X=floor_next[6]
floor_next[7]	spare_south_20_mux2_0	south_20	S=floor_write[0] A0=floor[7] A1=@u_config/code_byte[7]$_DFF_PN0_/D X=floor_next[7]
floor_not[0]	spare_west_05_inv_0	west_05	A=floor[0] Y=floor_not[0]
compare_n[0]	spare_west_05_nor2_0	west_05	A=u_detect/product_peak[4] B=floor_not[0] Y=compare_n[0]
compare_differ[1]	spare_west_05_xor2_0	west_05	A=u_detect/product_peak[5] B=floor[1] X=compare_differ[1]
compare_n[1]	spare_west_05_mux2_0	west_05	S=compare_differ[1] A0=compare_n[0] A1=floor[1] X=compare_n[1]
floor_not[2]	spare_west_04_inv_0	west_04	A=floor[2] Y=floor_not[2]
compare_at_least_n[2]	spare_west_04_nor2_0	west_04	A=u_detect/product_peak[6] B=floor_not[2] Y=compare_at_least_n[2]
compare_above_n[2]	spare_west_04_nand2_0	west_04	A=u_detect/product_peak[6] B=floor_not[2] Y=compare_above_n[2]
compare[2]	spare_west_04_o21ai_0	west_04	A1=compare_at_least_n[2] A2=compare_n[1] B1=compare_above_n[2] Y=compare[2]
compare_differ[3]	spare_west_04_xor2_0	west_04	A=u_detect/product_peak[7] B=floor[3] X=compare_differ[3]
compare[3]	spare_west_04_mux2_0	west_04	S=compare_differ[3] A0=compare[2] A1=u_detect/product_peak[7] X=compare[3]
peak_not[8]	spare_west_08_inv_0	west_08	A=u_detect/product_peak[8] Y=peak_not[8]
compare_at_least[4]	spare_west_08_nand2_0	west_08	A=peak_not[8] B=floor[4] Y=compare_at_least[4]
compare_above[4]	spare_west_08_nor2_0	west_08	A=peak_not[8] B=floor[4] Y=compare_above[4]
compare_n[4]	spare_west_08_a21oi_0	west_08	A1=compare_at_least[4] A2=compare[3] B1=compare_above[4] Y=compare_n[4]
compare_differ[5]	spare_west_08_xor2_0	west_08	A=u_detect/product_peak[9] B=floor[5] X=compare_differ[5]
compare_n[5]	spare_west_08_mux2_0	west_08	S=compare_differ[5] A0=compare_n[4] A1=floor[5] X=compare_n[5]
floor_not[6]	spare_west_09_inv_0	west_09	A=floor[6] Y=floor_not[6]
compare_at_least_n[6]	spare_west_09_nor2_0	west_09	A=u_detect/product_peak[10] B=floor_not[6] Y=compare_at_least_n[6]
compare_above_n[6]	spare_west_09_nand2_0	west_09	A=u_detect/product_peak[10] B=floor_not[6] Y=compare_above_n[6]
compare[6]	spare_west_09_o21ai_0	west_09	A1=compare_at_least_n[6] A2=compare_n[5] B1=compare_above_n[6] Y=compare[6]
floor_far[7]	spare_west_04_buf_0	west_04	A=floor[7] X=floor_far[7]
compare_differ[7]	spare_west_09_xor2_0	west_09	A=u_detect/product_peak[11] B=floor_far[7] X=compare_differ[7]
compare[7]	spare_west_09_mux2_0	west_09	S=compare_differ[7] A0=compare[6] A1=u_detect/product_peak[11] X=compare[7]
peak_high_n[0]	spare_west_10_nor2_0	west_10	A=u_detect/product_peak[15] B=u_detect/product_peak[14] Y=peak_high_n[0]
peak_high_n[1]	spare_west_10_a21oi_0	west_10	A1=u_detect/product_peak[13] A2=u_detect/product_peak[13] B1=u_detect/product_peak[12] Y=peak_high_n[1]
peak_high	spare_west_10_nand2_0	west_10	A=peak_high_n[0] B=peak_high_n[1] Y=peak_high
pass_n	spare_west_10_o21ai_0	west_10	A1=peak_high A2=compare[7] B1=u_detect/_0001_ Y=pass_n
pass_next	spare_west_10_mux2_0	west_10	S=pass_n A0=u_detect/_0001_ A1=u_detect/product_saturated X=pass_next
floor_scan[4]	spare_west_00_dlygate_0	west_00	A=floor[4] X=floor_scan[4]
floor_scan[7]	spare_south_20_dlygate_0	south_20	A=floor[7] X=floor_scan[7]
