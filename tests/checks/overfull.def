VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iboc_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 100000 100000 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 100000 897580 FS DO 1666 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - cap_a0 RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 110000 110000 ) N ;
    - cap_a1 RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 110000 460000 ) N ;
    - cap_b0 RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 540000 110000 ) N ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 600000 600000 ) N ;
    - gate sg13g2_nand2_1 + PLACED ( 610000 600000 ) N ;
END COMPONENTS
END DESIGN
