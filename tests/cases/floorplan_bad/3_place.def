# written by make_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_sw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2240000 1320000 ) ;
COMPONENTS 18 ;
    - u_mem_0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 330720 1166660 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 767040 1166660 ) S + HALO 10000 10000 10000 10000 ;
    - u_mem_2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1203840 1166660 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1640640 1166660 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_4 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 330720 967880 ) FS + HALO 10000 10000 10000 10000 ;
    - u_mem_5 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 967040 967880 ) FS + HALO 10000 10000 10000 10000 ;
    - u_mem_6 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1203840 967880 ) FS + HALO 10000 10000 10000 10000 ;
    - u_mem_7 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1640640 967880 ) FS + HALO 10000 10000 10000 10000 ;
    - u_mem_8 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 330720 829100 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_9 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 767040 829100 ) N ;
    - u_mem_10 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1203840 829100 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_11 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1640640 829100 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_12 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 637920 3780 ) FS + HALO 10000 10000 10000 10000 ;
    - u_mem_13 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1442400 3780 ) FS + HALO 10000 10000 10000 10000 ;
    - u_first sg13g2_sdfrbpq_1 + PLACED ( 100320 600180 ) N ;
    - u_second sg13g2_sdfrbpq_1 + PLACED ( 150240 600180 ) N ;
    - u_plain sg13g2_dfrbpq_1 + PLACED ( 200160 600180 ) N ;
    - u_crowded sg13g2_inv_1 + PLACED ( 366000 1160000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 20000 1320000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 22000 1320000 ) N ;
    - clk_pix + NET clk_pix + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1550000 1320000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1000000 1320000 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) + USE SIGNAL ;
    - first_q ( u_first Q ) ( u_second SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_second Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - clk_pix ( PIN clk_pix ) ( u_first CLK ) ( u_second CLK ) ( u_plain CLK ) + USE SIGNAL ;
END NETS
END DESIGN
