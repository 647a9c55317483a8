# written by make_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_sw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2360000 1380000 ) ;
COMPONENTS 38 ;
    - u_mem_0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 450720 1227140 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 887040 1227140 ) S + HALO 10000 10000 10000 10000 ;
    - u_mem_2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1323840 1227140 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1760640 1227140 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_4 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 450720 1028360 ) FS + HALO 10000 10000 10000 10000 ;
    - u_mem_5 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1087040 1028360 ) FS + HALO 10000 10000 10000 10000 ;
    - u_mem_6 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1323840 1028360 ) FS + HALO 10000 10000 10000 10000 ;
    - u_mem_7 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1760640 1028360 ) FS + HALO 10000 10000 10000 10000 ;
    - u_mem_8 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 450720 889580 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_9 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 887040 889580 ) N ;
    - u_mem_10 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1323840 889580 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_11 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1760640 889580 ) N + HALO 10000 10000 10000 10000 ;
    - u_mem_12 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 757920 3780 ) FS + HALO 10000 10000 10000 10000 ;
    - u_mem_13 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1562400 3780 ) FS + HALO 10000 10000 10000 10000 ;
    - u_first sg13g2_sdfrbpq_1 + PLACED ( 100320 600180 ) N ;
    - u_second sg13g2_sdfrbpq_1 + PLACED ( 150240 600180 ) N ;
    - u_plain sg13g2_dfrbpq_1 + PLACED ( 200160 600180 ) N ;
    - u_crowded sg13g2_inv_1 + PLACED ( 470720 1221140 ) N ;
    - spare_sw_00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1343840 1218140 ) N ;
    - spare_sw_00_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 1360640 1218140 ) N ;
    - spare_sw_00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 1343840 1221920 ) N ;
    - spare_sw_00_nand2_1_1 sg13g2_nand2_1 + PLACED ( 1345760 1221920 ) N ;
    - spare_sw_00_nand2_1_2 sg13g2_nand2_1 + PLACED ( 1347680 1221920 ) N ;
    - spare_sw_00_nor2_1_0 sg13g2_nor2_1 + PLACED ( 1349600 1221920 ) N ;
    - spare_sw_00_nor2_1_1 sg13g2_nor2_1 + PLACED ( 1351520 1221920 ) N ;
    - spare_sw_00_inv_1_0 sg13g2_inv_1 + PLACED ( 1353440 1221920 ) N ;
    - spare_sw_00_inv_1_1 sg13g2_inv_1 + PLACED ( 1354880 1221920 ) N ;
    - spare_sw_00_mux2_1_0 sg13g2_mux2_1 + PLACED ( 1356320 1221920 ) N ;
    - spare_sw_00_mux2_1_1 sg13g2_mux2_1 + PLACED ( 1361120 1221920 ) N ;
    - spare_sw_00_a22oi_1_0 sg13g2_a22oi_1 + PLACED ( 1365920 1221920 ) N ;
    - spare_sw_00_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 1343840 1225700 ) N ;
    - spare_sw_00_buf_1_0 sg13g2_buf_1 + PLACED ( 1346240 1225700 ) N ;
    - spare_sw_00_buf_4_0 sg13g2_buf_4 + PLACED ( 1348160 1225700 ) N ;
    - spare_sw_00_tie_0 sg13g2_tielo + PLACED ( 1352000 1225700 ) N ;
    - spare_sw_00_tie_1 sg13g2_tielo + PLACED ( 1353920 1225700 ) N ;
    - spare_sw_00_tie_2 sg13g2_tielo + PLACED ( 1355840 1225700 ) N ;
    - spare_sw_00_tie_3 sg13g2_tielo + PLACED ( 1357760 1225700 ) N ;
    - spare_sw_00_sdfrbpq_1_0_7 sg13g2_tiehi + PLACED ( 1400160 1200000 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 20000 1380000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 22000 1380000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 24000 1380000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 200000 1380000 ) N ;
    - clk_pix + NET clk_pix + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1635000 1380000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1000000 1380000 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD_SW ( PIN VDD_SW ) ( * VDD ) + USE POWER ;
    - VDD_AON ( spare_sw_00_inv_1_0 VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) ( spare_sw_00_nand2_1_0 B ) + USE GROUND ;
END SPECIALNETS
NETS 12 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) + USE SIGNAL ;
    - first_q ( u_first Q ) ( u_second SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_second Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - clk_pix ( PIN clk_pix ) ( u_first CLK ) ( u_second CLK ) ( u_plain CLK ) ( spare_sw_00_sdfrbpq_1_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_sw_00_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( spare_sw_00_sdfrbpq_1_1 CLK ) + USE SIGNAL ;
    - spare_reset ( spare_sw_00_sdfrbpq_1_0_7 L_HI ) ( spare_sw_00_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - spare_out ( spare_sw_00_nand2_1_1 Y ) ( u_crowded A ) + USE SIGNAL ;
    - spare_sw_00_tie_0 ( spare_sw_00_tie_0 L_LO ) ( spare_sw_00_sdfrbpq_1_0 D ) ( spare_sw_00_sdfrbpq_1_1 D ) ( spare_sw_00_nand2_1_0 A ) ( spare_sw_00_nand2_1_1 A ) ( spare_sw_00_nand2_1_1 B ) ( spare_sw_00_nand2_1_2 A ) ( spare_sw_00_nand2_1_2 B ) + USE SIGNAL ;
    - spare_sw_00_tie_1 ( spare_sw_00_tie_1 L_LO ) ( spare_sw_00_nor2_1_0 A ) ( spare_sw_00_nor2_1_0 B ) ( spare_sw_00_nor2_1_1 A ) ( spare_sw_00_nor2_1_1 B ) ( spare_sw_00_inv_1_0 A ) ( spare_sw_00_inv_1_1 A ) ( spare_sw_00_mux2_1_0 A0 ) ( spare_sw_00_mux2_1_0 A1 ) + USE SIGNAL ;
    - spare_sw_00_tie_2 ( spare_sw_00_tie_2 L_LO ) ( spare_sw_00_mux2_1_0 S ) ( spare_sw_00_mux2_1_1 A0 ) ( spare_sw_00_mux2_1_1 A1 ) ( spare_sw_00_mux2_1_1 S ) ( spare_sw_00_a22oi_1_0 A1 ) ( spare_sw_00_a22oi_1_0 A2 ) ( spare_sw_00_a22oi_1_0 B1 ) ( spare_sw_00_a22oi_1_0 B2 ) + USE SIGNAL ;
    - spare_sw_00_tie_3 ( spare_sw_00_tie_3 L_LO ) ( spare_sw_00_a21oi_1_0 A1 ) ( spare_sw_00_a21oi_1_0 A2 ) ( spare_sw_00_a21oi_1_0 B1 ) ( spare_sw_00_buf_1_0 A ) ( spare_sw_00_buf_4_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
