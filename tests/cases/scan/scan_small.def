VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
PINS 21 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL ;
- tck + NET tck + DIRECTION INPUT + USE SIGNAL ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 43 ;
- u_clk_mux_core.u_mux sg13g2_mux2_1 + PLACED ( 60000 500000 ) N ;
- u_clk_mux_apb.u_mux sg13g2_mux2_1 + PLACED ( 60000 560000 ) N ;
- clkbuf_core sg13g2_buf_4 + PLACED ( 80000 400000 ) N ;
- u_cg.u_icg sg13g2_slgcp_1 + PLACED ( 500000 400000 ) N ;
- tck_inv sg13g2_inv_1 + PLACED ( 1600000 400000 ) N ;
- u_unit_0.data_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
- u_unit_0.data_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 100000 130000 ) N ;
- scan_lockup_0_2 sg13g2_dllrq_1 + PLACED ( 100000 140000 ) N ;
- scan_lockup_0_2_tie sg13g2_tiehi + PLACED ( 105000 140000 ) N ;
- u_apb.data_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 100000 160000 ) N ;
- u_unit_1.data_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 320000 100000 ) N ;
- u_unit_1.data_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 320000 130000 ) N ;
- u_unit_1.data_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 320000 160000 ) N ;
- u_unit_2.data_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 540000 100000 ) N ;
- u_unit_2.data_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 540000 130000 ) N ;
- u_unit_2.data_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 540000 160000 ) N ;
- u_sync_a.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 760000 100000 ) N ;
- u_unit_3.data_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 760000 130000 ) N ;
- u_unit_3.data_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 760000 160000 ) N ;
- u_unit_4.data_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 980000 100000 ) N ;
- u_unit_4.data_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 980000 130000 ) N ;
- u_unit_4.data_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 980000 160000 ) N ;
- u_unit_5.data_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1200000 100000 ) N ;
- u_unit_5.data_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 1200000 130000 ) N ;
- u_unit_5.data_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 1200000 160000 ) N ;
- u_unit_6.data_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1420000 100000 ) N ;
- u_unit_6.data_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 1420000 130000 ) N ;
- u_unit_6.data_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 1420000 160000 ) N ;
- u_tap.ir_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1640000 100000 ) N ;
- u_tap.ir_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 1640000 130000 ) N ;
- u_tap.tdo_q sg13g2_sdfrbpq_1 + PLACED ( 1640000 160000 ) N ;
- scan_out_gate_0 sg13g2_and2_1 + PLACED ( 1000000 960000 ) N ;
- scan_out_gate_1 sg13g2_and2_1 + PLACED ( 1020000 960000 ) N ;
- scan_out_gate_2 sg13g2_and2_1 + PLACED ( 1040000 960000 ) N ;
- scan_out_gate_3 sg13g2_and2_1 + PLACED ( 1060000 960000 ) N ;
- scan_out_gate_4 sg13g2_and2_1 + PLACED ( 1080000 960000 ) N ;
- scan_out_gate_5 sg13g2_and2_1 + PLACED ( 1100000 960000 ) N ;
- scan_out_gate_6 sg13g2_and2_1 + PLACED ( 1120000 960000 ) N ;
- scan_out_gate_7 sg13g2_and2_1 + PLACED ( 1140000 960000 ) N ;
- spare_0_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 1200000 400000 ) N ;
- spare_0_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 1200000 403780 ) FS ;
- spare_0_tie_0 sg13g2_tielo + FIXED ( 1216800 400000 ) N ;
- spare_0_tie_1 sg13g2_tielo + FIXED ( 1216800 403780 ) FS ;
END COMPONENTS
NETS 55 ;
- clk ( PIN clk ) ( u_clk_mux_core.u_mux A0 ) ;
- pclk ( PIN pclk ) ( u_clk_mux_apb.u_mux A0 ) ;
- tck ( PIN tck ) ( u_clk_mux_core.u_mux A1 ) ( u_clk_mux_apb.u_mux A1 ) ( tck_inv A ) ( u_tap.ir_q\[0\] CLK ) ( u_tap.ir_q\[1\] CLK ) ;
- test_mode ( PIN test_mode ) ( u_clk_mux_core.u_mux S ) ( u_clk_mux_apb.u_mux S ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ( scan_out_gate_2 B ) ( scan_out_gate_3 B ) ( scan_out_gate_4 B ) ( scan_out_gate_5 B ) ( scan_out_gate_6 B ) ( scan_out_gate_7 B ) ;
- scan_en ( PIN scan_en ) ( u_cg.u_icg SCE ) ( u_unit_0.data_q\[0\] SCE ) ( u_unit_0.data_q\[1\] SCE ) ( u_apb.data_q\[0\] SCE ) ( u_unit_1.data_q\[0\] SCE ) ( u_unit_1.data_q\[1\] SCE ) ( u_unit_1.data_q\[2\] SCE ) ( u_unit_2.data_q\[0\] SCE ) ( u_unit_2.data_q\[1\] SCE ) ( u_unit_2.data_q\[2\] SCE ) ( u_sync_a.stage1_q SCE ) ( u_unit_3.data_q\[1\] SCE ) ( u_unit_3.data_q\[2\] SCE ) ( u_unit_4.data_q\[0\] SCE ) ( u_unit_4.data_q\[1\] SCE ) ( u_unit_4.data_q\[2\] SCE ) ( u_unit_5.data_q\[0\] SCE ) ( u_unit_5.data_q\[1\] SCE ) ( u_unit_5.data_q\[2\] SCE ) ( u_unit_6.data_q\[0\] SCE ) ( u_unit_6.data_q\[1\] SCE ) ( u_unit_6.data_q\[2\] SCE ) ( u_tap.ir_q\[0\] SCE ) ( u_tap.ir_q\[1\] SCE ) ( u_tap.tdo_q SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_unit_0.data_q\[0\] SCD ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_unit_1.data_q\[0\] SCD ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_unit_2.data_q\[0\] SCD ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_sync_a.stage1_q SCD ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_unit_4.data_q\[0\] SCD ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_unit_5.data_q\[0\] SCD ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_unit_6.data_q\[0\] SCD ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_tap.ir_q\[0\] SCD ) ;
- scan_out[0] ( scan_out_gate_0 X ) ( PIN scan_out[0] ) ;
- scan_out[1] ( scan_out_gate_1 X ) ( PIN scan_out[1] ) ;
- scan_out[2] ( scan_out_gate_2 X ) ( PIN scan_out[2] ) ;
- scan_out[3] ( scan_out_gate_3 X ) ( PIN scan_out[3] ) ;
- scan_out[4] ( scan_out_gate_4 X ) ( PIN scan_out[4] ) ;
- scan_out[5] ( scan_out_gate_5 X ) ( PIN scan_out[5] ) ;
- scan_out[6] ( scan_out_gate_6 X ) ( PIN scan_out[6] ) ;
- scan_out[7] ( scan_out_gate_7 X ) ( PIN scan_out[7] ) ;
- core_clk ( u_clk_mux_core.u_mux X ) ( clkbuf_core A ) ;
- apb_clk ( u_clk_mux_apb.u_mux X ) ( u_apb.data_q\[0\] CLK ) ;
- core_clk_buf ( clkbuf_core X ) ( u_cg.u_icg CLK ) ( u_unit_0.data_q\[0\] CLK ) ( u_unit_0.data_q\[1\] CLK ) ( scan_lockup_0_2 GATE_N ) ( u_unit_2.data_q\[0\] CLK ) ( u_unit_2.data_q\[1\] CLK ) ( u_unit_2.data_q\[2\] CLK ) ( u_unit_4.data_q\[0\] CLK ) ( u_unit_4.data_q\[1\] CLK ) ( u_unit_4.data_q\[2\] CLK ) ( u_unit_6.data_q\[0\] CLK ) ( u_unit_6.data_q\[1\] CLK ) ( u_unit_6.data_q\[2\] CLK ) ;
- gated ( u_cg.u_icg GATE ) ;
- core_gclk ( u_cg.u_icg GCLK ) ( u_unit_1.data_q\[0\] CLK ) ( u_unit_1.data_q\[1\] CLK ) ( u_unit_1.data_q\[2\] CLK ) ( u_sync_a.stage1_q CLK ) ( u_unit_3.data_q\[1\] CLK ) ( u_unit_3.data_q\[2\] CLK ) ( u_unit_5.data_q\[0\] CLK ) ( u_unit_5.data_q\[1\] CLK ) ( u_unit_5.data_q\[2\] CLK ) ;
- tck_n ( tck_inv Y ) ( u_tap.tdo_q CLK ) ;
- q_0_0 ( u_unit_0.data_q\[0\] Q ) ( u_unit_0.data_q\[1\] SCD ) ;
- q_0_1 ( u_unit_0.data_q\[1\] Q ) ( scan_lockup_0_2 D ) ;
- lockup_high ( scan_lockup_0_2_tie L_HI ) ( scan_lockup_0_2 RESET_B ) ;
- lockup_q ( scan_lockup_0_2 Q ) ( u_apb.data_q\[0\] SCD ) ;
- q_0_2 ( u_apb.data_q\[0\] Q ) ( scan_out_gate_0 A ) ;
- q_1_0 ( u_unit_1.data_q\[0\] Q ) ( u_unit_1.data_q\[1\] SCD ) ;
- q_1_1 ( u_unit_1.data_q\[1\] Q ) ( u_unit_1.data_q\[2\] SCD ) ;
- q_1_2 ( u_unit_1.data_q\[2\] Q ) ( scan_out_gate_1 A ) ;
- q_2_0 ( u_unit_2.data_q\[0\] Q ) ( u_unit_2.data_q\[1\] SCD ) ;
- q_2_1 ( u_unit_2.data_q\[1\] Q ) ( u_unit_2.data_q\[2\] SCD ) ;
- q_2_2 ( u_unit_2.data_q\[2\] Q ) ( scan_out_gate_2 A ) ;
- q_3_0 ( u_sync_a.stage1_q Q ) ( u_unit_3.data_q\[1\] SCD ) ;
- q_3_1 ( u_unit_3.data_q\[1\] Q ) ( u_unit_3.data_q\[2\] SCD ) ;
- q_3_2 ( u_unit_3.data_q\[2\] Q ) ( scan_out_gate_3 A ) ;
- q_4_0 ( u_unit_4.data_q\[0\] Q ) ( u_unit_4.data_q\[1\] SCD ) ;
- q_4_1 ( u_unit_4.data_q\[1\] Q ) ( u_unit_4.data_q\[2\] SCD ) ;
- q_4_2 ( u_unit_4.data_q\[2\] Q ) ( scan_out_gate_4 A ) ;
- q_5_0 ( u_unit_5.data_q\[0\] Q ) ( u_unit_5.data_q\[1\] SCD ) ;
- q_5_1 ( u_unit_5.data_q\[1\] Q ) ( u_unit_5.data_q\[2\] SCD ) ;
- q_5_2 ( u_unit_5.data_q\[2\] Q ) ( scan_out_gate_5 A ) ;
- q_6_0 ( u_unit_6.data_q\[0\] Q ) ( u_unit_6.data_q\[1\] SCD ) ;
- q_6_1 ( u_unit_6.data_q\[1\] Q ) ( u_unit_6.data_q\[2\] SCD ) ;
- q_6_2 ( u_unit_6.data_q\[2\] Q ) ( scan_out_gate_6 A ) ;
- q_7_0 ( u_tap.ir_q\[0\] Q ) ( u_tap.ir_q\[1\] SCD ) ;
- q_7_1 ( u_tap.ir_q\[1\] Q ) ( u_tap.tdo_q SCD ) ;
- q_7_2 ( u_tap.tdo_q Q ) ( scan_out_gate_7 A ) ;
- spare_0_low_0 ( spare_0_tie_0 L_LO ) ( spare_0_flop_0 CLK ) ( spare_0_flop_0 D ) ( spare_0_flop_0 RESET_B ) ( spare_0_flop_0 SCD ) ( spare_0_flop_0 SCE ) ;
- spare_0_low_1 ( spare_0_tie_1 L_LO ) ( spare_0_flop_1 CLK ) ( spare_0_flop_1 D ) ( spare_0_flop_1 RESET_B ) ( spare_0_flop_1 SCD ) ( spare_0_flop_1 SCE ) ;
END NETS
END DESIGN
