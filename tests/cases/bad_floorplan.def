VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN myrtle_vfi ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 2000160 1395120 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1380000 FS DO 4125 BY 1 STEP 480 0 ;

COMPONENTS 6 ;
- u_pf_rmw_0.u_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) W ;
- u_pf_rmw_1.u_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 220000 11340 ) N ;
- u_wb_port_1.u_ram_0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1500000 1300000 ) N ;
- stray_cell sg13g2_inv_1 + PLACED ( 1010000 100000 ) N ;
- loose_scan_flop sg13g2_sdfrbpq_1 + PLACED ( 1200000 700000 ) N ;
- far_capture sg13g2_dfrbpq_1 + PLACED ( 400000 600000 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 500000 1394820 ) S ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 300 700000 ) E ;
- apb_sel + NET apb_sel + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 800000 1394120 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 900000 1394820 ) S ;
END PINS

NETS 5 ;
- clk ( PIN clk ) ;
- out_valid ( PIN out_valid ) ;
- apb_sel ( PIN apb_sel ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- read_data ( u_pf_rmw_1.u_ram.u_macro A_DOUT[0] ) ( far_capture D ) ;
END NETS

END DESIGN
