VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iboc_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2851000 2851000 ) ;
ROW ROW_530_3 CoreSite 1278240 2426760 N DO 608 BY 1 STEP 480 0 ;
ROW ROW_0_3 CoreSite 2013600 423360 N DO 329 BY 1 STEP 480 0 ;
ROW ROW_56_1 CoreSite 420000 635040 N DO 3649 BY 1 STEP 480 0 ;
ROW ROW_185_3 CoreSite 2013600 1122660 FS DO 865 BY 1 STEP 480 0 ;

COMPONENTS 97 ;
    - corner_north_east sg13g2_Corner + FIXED ( 2531000 2531000 ) S ;
    - corner_north_west sg13g2_Corner + FIXED ( 140000 2531000 ) FS ;
    - corner_south_east sg13g2_Corner + FIXED ( 2531000 140000 ) FN ;
    - corner_south_west sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - pad_east_01_iovdd sg13g2_IOPadIOVdd + FIXED ( 2531000 2447000 ) W ;
    - pad_east_02_sb_clk sg13g2_IOPadOut16mA + FIXED ( 2531000 2358000 ) W ;
    - pad_east_03_sb_valid sg13g2_IOPadOut16mA + FIXED ( 2531000 2270000 ) W ;
    - pad_east_04_sb_sym_start sg13g2_IOPadOut16mA + FIXED ( 2531000 2181000 ) W ;
    - pad_east_05_sb_data_15 sg13g2_IOPadOut16mA + FIXED ( 2531000 2093000 ) W ;
    - pad_east_06_iovss sg13g2_IOPadIOVss + FIXED ( 2531000 2005000 ) W ;
    - pad_east_07_sb_data_14 sg13g2_IOPadOut16mA + FIXED ( 2531000 1916000 ) W ;
    - pad_east_08_sb_data_13 sg13g2_IOPadOut16mA + FIXED ( 2531000 1828000 ) W ;
    - pad_east_09_sb_data_12 sg13g2_IOPadOut16mA + FIXED ( 2531000 1739000 ) W ;
    - pad_east_10_sb_data_11 sg13g2_IOPadOut16mA + FIXED ( 2531000 1651000 ) W ;
    - pad_east_11_vdd sg13g2_IOPadVdd + FIXED ( 2531000 1562000 ) W ;
    - pad_east_12_sb_data_10 sg13g2_IOPadOut16mA + FIXED ( 2531000 1474000 ) W ;
    - pad_east_13_sb_data_9 sg13g2_IOPadOut16mA + FIXED ( 2531000 1385000 ) W ;
    - pad_east_14_sb_data_8 sg13g2_IOPadOut16mA + FIXED ( 2531000 1297000 ) W ;
    - pad_east_15_vss sg13g2_IOPadVss + FIXED ( 2531000 1209000 ) W ;
    - pad_east_16_sb_data_7 sg13g2_IOPadOut16mA + FIXED ( 2531000 1120000 ) W ;
    - pad_east_17_sb_data_6 sg13g2_IOPadOut16mA + FIXED ( 2531000 1032000 ) W ;
    - pad_east_18_sb_data_5 sg13g2_IOPadOut16mA + FIXED ( 2531000 943000 ) W ;
    - pad_east_19_sb_data_4 sg13g2_IOPadOut16mA + FIXED ( 2531000 855000 ) W ;
    - pad_east_20_iovdd sg13g2_IOPadIOVdd + FIXED ( 2531000 766000 ) W ;
    - pad_east_21_sb_data_3 sg13g2_IOPadOut16mA + FIXED ( 2531000 678000 ) W ;
    - pad_east_22_sb_data_2 sg13g2_IOPadOut16mA + FIXED ( 2531000 590000 ) W ;
    - pad_east_23_sb_data_1 sg13g2_IOPadOut16mA + FIXED ( 2531000 501000 ) W ;
    - pad_east_24_sb_data_0 sg13g2_IOPadOut16mA + FIXED ( 2531000 413000 ) W ;
    - pad_east_25_iovss sg13g2_IOPadIOVss + FIXED ( 2531000 324000 ) W ;
    - pad_north_01_vdd sg13g2_IOPadVdd + FIXED ( 354000 2531000 ) FS ;
    - pad_north_02_vss sg13g2_IOPadVss + FIXED ( 501000 2531000 ) FS ;
    - pad_north_03_test_mode sg13g2_IOPadIn + FIXED ( 649000 2531000 ) FS ;
    - pad_north_04_scan_en sg13g2_IOPadIn + FIXED ( 796000 2531000 ) FS ;
    - pad_north_05_bist_en sg13g2_IOPadIn + FIXED ( 943000 2531000 ) FS ;
    - pad_north_06_iovdd sg13g2_IOPadIOVdd + FIXED ( 1091000 2531000 ) FS ;
    - pad_north_07_spi_sclk sg13g2_IOPadIn + FIXED ( 1238000 2531000 ) FS ;
    - pad_north_08_spi_cs_n sg13g2_IOPadIn + FIXED ( 1386000 2531000 ) FS ;
    - pad_north_09_spi_mosi sg13g2_IOPadIn + FIXED ( 1533000 2531000 ) FS ;
    - pad_north_10_spi_miso sg13g2_IOPadOut16mA + FIXED ( 1680000 2531000 ) FS ;
    - pad_north_11_iovss sg13g2_IOPadIOVss + FIXED ( 1828000 2531000 ) FS ;
    - pad_north_12_bist_done sg13g2_IOPadOut16mA + FIXED ( 1975000 2531000 ) FS ;
    - pad_north_13_bist_fail sg13g2_IOPadOut16mA + FIXED ( 2123000 2531000 ) FS ;
    - pad_north_14_vdd sg13g2_IOPadVdd + FIXED ( 2270000 2531000 ) FS ;
    - pad_north_15_vss sg13g2_IOPadVss + FIXED ( 2417000 2531000 ) FS ;
    - pad_south_01_scan_out_5 sg13g2_IOPadOut16mA + FIXED ( 2422000 140000 ) N ;
    - pad_south_02_scan_out_4 sg13g2_IOPadOut16mA + FIXED ( 2284000 140000 ) N ;
    - pad_south_03_scan_out_3 sg13g2_IOPadOut16mA + FIXED ( 2146000 140000 ) N ;
    - pad_south_04_iovss sg13g2_IOPadIOVss + FIXED ( 2007000 140000 ) N ;
    - pad_south_05_scan_out_2 sg13g2_IOPadOut16mA + FIXED ( 1869000 140000 ) N ;
    - pad_south_06_scan_out_1 sg13g2_IOPadOut16mA + FIXED ( 1731000 140000 ) N ;
    - pad_south_07_scan_out_0 sg13g2_IOPadOut16mA + FIXED ( 1593000 140000 ) N ;
    - pad_south_08_vss sg13g2_IOPadVss + FIXED ( 1455000 140000 ) N ;
    - pad_south_09_vdd sg13g2_IOPadVdd + FIXED ( 1316000 140000 ) N ;
    - pad_south_10_scan_in_5 sg13g2_IOPadIn + FIXED ( 1178000 140000 ) N ;
    - pad_south_11_scan_in_4 sg13g2_IOPadIn + FIXED ( 1040000 140000 ) N ;
    - pad_south_12_scan_in_3 sg13g2_IOPadIn + FIXED ( 902000 140000 ) N ;
    - pad_south_13_iovdd sg13g2_IOPadIOVdd + FIXED ( 764000 140000 ) N ;
    - pad_south_14_scan_in_2 sg13g2_IOPadIn + FIXED ( 625000 140000 ) N ;
    - pad_south_15_scan_in_1 sg13g2_IOPadIn + FIXED ( 487000 140000 ) N ;
    - pad_south_16_scan_in_0 sg13g2_IOPadIn + FIXED ( 349000 140000 ) N ;
    - pad_west_01_vss sg13g2_IOPadVss + FIXED ( 140000 365000 ) FW ;
    - pad_west_02_rst_n sg13g2_IOPadIn + FIXED ( 140000 535000 ) FW ;
    - pad_west_03_tuner_b_q sg13g2_IOPadIn + FIXED ( 140000 705000 ) FW ;
    - pad_west_04_tuner_b_i sg13g2_IOPadIn + FIXED ( 140000 875000 ) FW ;
    - pad_west_05_tuner_b_ws sg13g2_IOPadIn + FIXED ( 140000 1045000 ) FW ;
    - pad_west_06_vdd sg13g2_IOPadVdd + FIXED ( 140000 1215000 ) FW ;
    - pad_west_07_clk sg13g2_IOPadIn + FIXED ( 140000 1385000 ) FW ;
    - pad_west_08_vss sg13g2_IOPadVss + FIXED ( 140000 1556000 ) FW ;
    - pad_west_09_tuner_a_q sg13g2_IOPadIn + FIXED ( 140000 1726000 ) FW ;
    - pad_west_10_tuner_a_i sg13g2_IOPadIn + FIXED ( 140000 1896000 ) FW ;
    - pad_west_11_tuner_a_ws sg13g2_IOPadIn + FIXED ( 140000 2066000 ) FW ;
    - pad_west_12_tuner_bclk sg13g2_IOPadIn + FIXED ( 140000 2236000 ) FW ;
    - pad_west_13_vdd sg13g2_IOPadVdd + FIXED ( 140000 2406000 ) FW ;
    - u_core.cap_a0.g_1024x32.macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 420000 2090340 ) N ;
    - u_core.cap_a1.g_1024x32.macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 841440 2090340 ) N ;
    - u_core.cap_b0.g_1024x32.macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 1590240 2090340 ) N ;
    - u_core.cap_b1.g_1024x32.macro RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 2012160 2090340 ) N ;
    - u_core.softbit_buf.g_1024x16.macro RM_IHPSG13_1P_1024x16_c2_bm_bist + FIXED ( 2191680 423360 ) FS ;
    - u_core.state_a_lo.g_512x64.macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 420000 1145340 ) N ;
    - u_core.state_a_up.g_512x64.macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1209120 1145340 ) N ;
    - u_core.state_b_lo.g_512x64.macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 420000 423360 ) FS ;
    - u_core.state_b_up.g_512x64.macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1209120 423360 ) FS ;
    - u_core.twiddle.g_512x32.macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 420000 1602720 ) N ;
    - u_core.xf0.g_512x32.macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 420000 1338120 ) FS ;
    - u_core.xf1.g_512x32.macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 841440 1338120 ) FS ;
    - u_core.xf2.g_512x32.macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1263360 1338120 ) FS ;
    - u_core.xf3.g_512x32.macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1684800 1338120 ) FS ;
    - u_core.stray_cell sg13g2_nand2_1 + PLACED ( 616620 1702890 ) N ;
    - u_core.plain_flop sg13g2_dfrbpq_1 + PLACED ( 720000 1702890 ) N ;
    - u_core.chain0_bit0 sg13g2_sdfrbpq_1 + PLACED ( 1200000 1000000 ) N ;
    - u_core.chain0_bit1 sg13g2_sdfrbpq_1 + PLACED ( 1220160 1000000 ) N ;
    - u_core.chain1_bit0 sg13g2_sdfrbpq_1 + PLACED ( 1200000 1003780 ) FS ;
    - u_core.chain1_bit1 sg13g2_sdfrbpq_1 + PLACED ( 1220160 1003780 ) FS ;
    - u_core.unit_gate sg13g2_slgcp_1 + PLACED ( 1240320 1000000 ) N ;
    - u_core.tuner_clk_mux sg13g2_mux2_2 + PLACED ( 1240320 1003780 ) FS ;
    - u_core.u_fft_north_clock_gate.gate sg13g2_slgcp_1 + PLACED ( 1260480 1000000 ) N ;
    - u_core.u_fft.north_bit sg13g2_sdfrbpq_1 + PLACED ( 1280640 1000000 ) N ;
END COMPONENTS

PINS 53 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 804000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1131000 2746000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 806000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 2487000 ) N ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2047000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1868000 2746000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 364000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 2045000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2446000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1255000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1356000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2310000 2746000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 394000 2746000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1602000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1596000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 405000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1495000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2457000 2746000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 541000 2746000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1249000 ) N ;
    - bist_done + NET bist_done + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2015000 2709500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2015000 2746000 ) N ;
    - bist_en + NET bist_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 983000 2709500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 983000 2746000 ) N ;
    - bist_fail + NET bist_fail + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2163000 2709500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2163000 2746000 ) N ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1425000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1425000 ) N ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 575000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 575000 ) N ;
    - sb_clk + NET sb_clk + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 2398000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 2398000 ) N ;
    - sb_data[0] + NET sb_data[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 453000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 453000 ) N ;
    - sb_data[10] + NET sb_data[10] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 1514000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1514000 ) N ;
    - sb_data[11] + NET sb_data[11] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 1691000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1691000 ) N ;
    - sb_data[12] + NET sb_data[12] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 1779000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1779000 ) N ;
    - sb_data[13] + NET sb_data[13] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 1868000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1868000 ) N ;
    - sb_data[14] + NET sb_data[14] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 1956000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1956000 ) N ;
    - sb_data[15] + NET sb_data[15] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 2133000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 2133000 ) N ;
    - sb_data[1] + NET sb_data[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 541000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 541000 ) N ;
    - sb_data[2] + NET sb_data[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 630000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 630000 ) N ;
    - sb_data[3] + NET sb_data[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 718000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 718000 ) N ;
    - sb_data[4] + NET sb_data[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 895000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 895000 ) N ;
    - sb_data[5] + NET sb_data[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 983000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 983000 ) N ;
    - sb_data[6] + NET sb_data[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 1072000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1072000 ) N ;
    - sb_data[7] + NET sb_data[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 1160000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1160000 ) N ;
    - sb_data[8] + NET sb_data[8] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 1337000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1337000 ) N ;
    - sb_data[9] + NET sb_data[9] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 1425000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 1425000 ) N ;
    - sb_sym_start + NET sb_sym_start + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 2221000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 2221000 ) N ;
    - sb_valid + NET sb_valid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2709500 2310000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2746000 2310000 ) N ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 836000 2709500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 836000 2746000 ) N ;
    - scan_in[0] + NET scan_in[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 389000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 389000 105000 ) N ;
    - scan_in[1] + NET scan_in[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 527000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 527000 105000 ) N ;
    - scan_in[2] + NET scan_in[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 665000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 665000 105000 ) N ;
    - scan_in[3] + NET scan_in[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 942000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 942000 105000 ) N ;
    - scan_in[4] + NET scan_in[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1080000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1080000 105000 ) N ;
    - scan_in[5] + NET scan_in[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1218000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1218000 105000 ) N ;
    - scan_out[0] + NET scan_out[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1633000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1633000 105000 ) N ;
    - scan_out[1] + NET scan_out[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1771000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1771000 105000 ) N ;
    - scan_out[2] + NET scan_out[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1909000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1909000 105000 ) N ;
    - scan_out[3] + NET scan_out[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2186000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2186000 105000 ) N ;
    - scan_out[4] + NET scan_out[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2324000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2324000 105000 ) N ;
    - scan_out[5] + NET scan_out[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2462000 141500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2462000 105000 ) N ;
    - spi_cs_n + NET spi_cs_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1426000 2709500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1426000 2746000 ) N ;
    - spi_miso + NET spi_miso + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1720000 2709500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1720000 2746000 ) N ;
    - spi_mosi + NET spi_mosi + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1573000 2709500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1573000 2746000 ) N ;
    - spi_sclk + NET spi_sclk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1278000 2709500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1278000 2746000 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 689000 2709500 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 689000 2746000 ) N ;
    - tuner_a_i + NET tuner_a_i + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1936000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1936000 ) N ;
    - tuner_a_q + NET tuner_a_q + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1766000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1766000 ) N ;
    - tuner_a_ws + NET tuner_a_ws + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 2106000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2106000 ) N ;
    - tuner_b_i + NET tuner_b_i + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 915000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 915000 ) N ;
    - tuner_b_q + NET tuner_b_q + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 745000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 745000 ) N ;
    - tuner_b_ws + NET tuner_b_ws + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1085000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1085000 ) N ;
    - tuner_bclk + NET tuner_bclk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 2276000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2276000 ) N ;
END PINS

NETS 5 ;
    - clk_core ( pad_west_07_clk p2c ) ( u_core.chain0_bit0 CLK ) ( u_core.unit_gate CLK ) ( u_core.chain1_bit0 CLK ) ( u_core.tuner_clk_mux A1 ) ( u_core.u_fft_north_clock_gate.gate CLK ) + USE SIGNAL ;
    - fft_north_gated ( u_core.u_fft_north_clock_gate.gate GCLK ) ( u_core.u_fft.north_bit CLK ) + USE SIGNAL ;
    - clk_gated ( u_core.unit_gate GCLK ) ( u_core.chain0_bit1 CLK ) + USE SIGNAL ;
    - tuner_bclk_core ( pad_west_12_tuner_bclk p2c ) ( u_core.tuner_clk_mux A0 ) + USE SIGNAL ;
    - tuner_clk ( u_core.tuner_clk_mux X ) ( u_core.chain1_bit1 CLK ) + USE SIGNAL ;
END NETS

END DESIGN
