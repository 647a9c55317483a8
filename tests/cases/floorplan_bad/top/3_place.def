# written by make_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3300000 2060000 ) ;
COMPONENTS 20 ;
    - spare_aon_00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1020160 1417680 ) N ;
    - spare_aon_00_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 1036960 1417680 ) N ;
    - spare_aon_00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 1020160 1421460 ) N ;
    - spare_aon_00_nand2_1_1 sg13g2_nand2_1 + PLACED ( 1022080 1421460 ) N ;
    - spare_aon_00_nor2_1_0 sg13g2_nor2_1 + PLACED ( 1024000 1421460 ) N ;
    - spare_aon_00_nor2_1_1 sg13g2_nor2_1 + PLACED ( 1025920 1421460 ) N ;
    - spare_aon_00_inv_1_0 sg13g2_inv_1 + PLACED ( 1027840 1421460 ) N ;
    - spare_aon_00_inv_1_1 sg13g2_inv_1 + PLACED ( 1029280 1421460 ) N ;
    - spare_aon_00_mux2_1_0 sg13g2_mux2_1 + PLACED ( 1030720 1421460 ) N ;
    - spare_aon_00_mux2_1_1 sg13g2_mux2_1 + PLACED ( 1035520 1421460 ) N ;
    - spare_aon_00_a22oi_1_0 sg13g2_a22oi_1 + PLACED ( 1040320 1421460 ) N ;
    - spare_aon_00_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 1043200 1421460 ) N ;
    - spare_aon_00_xor2_1_0 sg13g2_xor2_1 + PLACED ( 1020160 1425240 ) N ;
    - spare_aon_00_buf_1_0 sg13g2_buf_1 + PLACED ( 1024000 1425240 ) N ;
    - spare_aon_00_buf_4_0 sg13g2_buf_4 + PLACED ( 1025920 1425240 ) N ;
    - spare_aon_00_tie_0 sg13g2_tielo + PLACED ( 1029760 1425240 ) N ;
    - spare_aon_00_tie_1 sg13g2_tielo + PLACED ( 1031680 1425240 ) N ;
    - spare_aon_00_tie_2 sg13g2_tielo + PLACED ( 1033600 1425240 ) N ;
    - spare_aon_00_tie_3 sg13g2_tielo + PLACED ( 1035520 1425240 ) N ;
    - u_logic sg13g2_inv_1 + PLACED ( 1120160 1462680 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 40000 2060000 ) N ;
    - clk_pix + NET clk_pix + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1656920 2060000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD_AON ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
    - clk_pix ( PIN clk_pix ) ( spare_aon_00_sdfrbpq_1_0 CLK ) ( spare_aon_00_sdfrbpq_1_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_aon_00_sdfrbpq_1_0 SCE ) ( spare_aon_00_sdfrbpq_1_1 SCE ) + USE SIGNAL ;
    - spare_aon_00_tie_0 ( spare_aon_00_tie_0 L_LO ) ( spare_aon_00_sdfrbpq_1_0 D ) ( spare_aon_00_sdfrbpq_1_1 D ) ( spare_aon_00_nand2_1_0 A ) ( spare_aon_00_nand2_1_0 B ) ( spare_aon_00_nand2_1_1 A ) ( spare_aon_00_nand2_1_1 B ) ( spare_aon_00_nor2_1_0 A ) ( spare_aon_00_nor2_1_0 B ) + USE SIGNAL ;
    - spare_aon_00_tie_1 ( spare_aon_00_tie_1 L_LO ) ( spare_aon_00_nor2_1_1 A ) ( spare_aon_00_nor2_1_1 B ) ( spare_aon_00_inv_1_0 A ) ( spare_aon_00_inv_1_1 A ) ( spare_aon_00_mux2_1_0 A0 ) ( spare_aon_00_mux2_1_0 A1 ) ( spare_aon_00_mux2_1_0 S ) ( spare_aon_00_mux2_1_1 A0 ) + USE SIGNAL ;
    - spare_aon_00_tie_2 ( spare_aon_00_tie_2 L_LO ) ( spare_aon_00_mux2_1_1 A1 ) ( spare_aon_00_mux2_1_1 S ) ( spare_aon_00_a22oi_1_0 A1 ) ( spare_aon_00_a22oi_1_0 A2 ) ( spare_aon_00_a22oi_1_0 B1 ) ( spare_aon_00_a22oi_1_0 B2 ) ( spare_aon_00_a21oi_1_0 A1 ) ( spare_aon_00_a21oi_1_0 A2 ) + USE SIGNAL ;
    - spare_aon_00_tie_3 ( spare_aon_00_tie_3 L_LO ) ( spare_aon_00_a21oi_1_0 B1 ) ( spare_aon_00_xor2_1_0 A ) ( spare_aon_00_xor2_1_0 B ) ( spare_aon_00_buf_1_0 A ) ( spare_aon_00_buf_4_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
