VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 101 ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 10000 10000 ) N ;
    - logic_1 sg13g2_nand2_1 + PLACED ( 15000 10000 ) N ;
    - logic_2 sg13g2_nand2_1 + PLACED ( 20000 10000 ) N ;
    - logic_3 sg13g2_nand2_1 + PLACED ( 25000 10000 ) N ;
    - logic_4 sg13g2_nand2_1 + PLACED ( 30000 10000 ) N ;
    - logic_5 sg13g2_nand2_1 + PLACED ( 35000 10000 ) N ;
    - logic_6 sg13g2_nand2_1 + PLACED ( 40000 10000 ) N ;
    - logic_7 sg13g2_nand2_1 + PLACED ( 45000 10000 ) N ;
    - logic_8 sg13g2_nand2_1 + PLACED ( 50000 10000 ) N ;
    - logic_9 sg13g2_nand2_1 + PLACED ( 55000 10000 ) N ;
    - logic_10 sg13g2_nand2_1 + PLACED ( 60000 10000 ) N ;
    - logic_11 sg13g2_nand2_1 + PLACED ( 65000 10000 ) N ;
    - logic_12 sg13g2_nand2_1 + PLACED ( 70000 10000 ) N ;
    - logic_13 sg13g2_nand2_1 + PLACED ( 75000 10000 ) N ;
    - logic_14 sg13g2_nand2_1 + PLACED ( 80000 10000 ) N ;
    - logic_15 sg13g2_nand2_1 + PLACED ( 85000 10000 ) N ;
    - logic_16 sg13g2_nand2_1 + PLACED ( 90000 10000 ) N ;
    - logic_17 sg13g2_nand2_1 + PLACED ( 95000 10000 ) N ;
    - logic_18 sg13g2_nand2_1 + PLACED ( 100000 10000 ) N ;
    - logic_19 sg13g2_nand2_1 + PLACED ( 105000 10000 ) N ;
    - logic_20 sg13g2_nand2_1 + PLACED ( 10000 13780 ) N ;
    - logic_21 sg13g2_nand2_1 + PLACED ( 15000 13780 ) N ;
    - logic_22 sg13g2_nand2_1 + PLACED ( 20000 13780 ) N ;
    - logic_23 sg13g2_nand2_1 + PLACED ( 25000 13780 ) N ;
    - logic_24 sg13g2_nand2_1 + PLACED ( 30000 13780 ) N ;
    - logic_25 sg13g2_nand2_1 + PLACED ( 35000 13780 ) N ;
    - logic_26 sg13g2_nand2_1 + PLACED ( 40000 13780 ) N ;
    - logic_27 sg13g2_nand2_1 + PLACED ( 45000 13780 ) N ;
    - logic_28 sg13g2_nand2_1 + PLACED ( 50000 13780 ) N ;
    - logic_29 sg13g2_nand2_1 + PLACED ( 55000 13780 ) N ;
    - logic_30 sg13g2_nand2_1 + PLACED ( 60000 13780 ) N ;
    - logic_31 sg13g2_nand2_1 + PLACED ( 65000 13780 ) N ;
    - logic_32 sg13g2_nand2_1 + PLACED ( 70000 13780 ) N ;
    - logic_33 sg13g2_nand2_1 + PLACED ( 75000 13780 ) N ;
    - logic_34 sg13g2_nand2_1 + PLACED ( 80000 13780 ) N ;
    - logic_35 sg13g2_nand2_1 + PLACED ( 85000 13780 ) N ;
    - logic_36 sg13g2_nand2_1 + PLACED ( 90000 13780 ) N ;
    - logic_37 sg13g2_nand2_1 + PLACED ( 95000 13780 ) N ;
    - logic_38 sg13g2_nand2_1 + PLACED ( 100000 13780 ) N ;
    - logic_39 sg13g2_nand2_1 + PLACED ( 105000 13780 ) N ;
    - logic_40 sg13g2_nand2_1 + PLACED ( 10000 17560 ) N ;
    - logic_41 sg13g2_nand2_1 + PLACED ( 15000 17560 ) N ;
    - logic_42 sg13g2_nand2_1 + PLACED ( 20000 17560 ) N ;
    - logic_43 sg13g2_nand2_1 + PLACED ( 25000 17560 ) N ;
    - logic_44 sg13g2_nand2_1 + PLACED ( 30000 17560 ) N ;
    - logic_45 sg13g2_nand2_1 + PLACED ( 35000 17560 ) N ;
    - logic_46 sg13g2_nand2_1 + PLACED ( 40000 17560 ) N ;
    - logic_47 sg13g2_nand2_1 + PLACED ( 45000 17560 ) N ;
    - logic_48 sg13g2_nand2_1 + PLACED ( 50000 17560 ) N ;
    - logic_49 sg13g2_nand2_1 + PLACED ( 55000 17560 ) N ;
    - logic_50 sg13g2_nand2_1 + PLACED ( 60000 17560 ) N ;
    - logic_51 sg13g2_nand2_1 + PLACED ( 65000 17560 ) N ;
    - logic_52 sg13g2_nand2_1 + PLACED ( 70000 17560 ) N ;
    - logic_53 sg13g2_nand2_1 + PLACED ( 75000 17560 ) N ;
    - logic_54 sg13g2_nand2_1 + PLACED ( 80000 17560 ) N ;
    - logic_55 sg13g2_nand2_1 + PLACED ( 85000 17560 ) N ;
    - logic_56 sg13g2_nand2_1 + PLACED ( 90000 17560 ) N ;
    - logic_57 sg13g2_nand2_1 + PLACED ( 95000 17560 ) N ;
    - logic_58 sg13g2_nand2_1 + PLACED ( 100000 17560 ) N ;
    - logic_59 sg13g2_nand2_1 + PLACED ( 105000 17560 ) N ;
    - logic_60 sg13g2_nand2_1 + PLACED ( 10000 21340 ) N ;
    - logic_61 sg13g2_nand2_1 + PLACED ( 15000 21340 ) N ;
    - logic_62 sg13g2_nand2_1 + PLACED ( 20000 21340 ) N ;
    - logic_63 sg13g2_nand2_1 + PLACED ( 25000 21340 ) N ;
    - logic_64 sg13g2_nand2_1 + PLACED ( 30000 21340 ) N ;
    - logic_65 sg13g2_nand2_1 + PLACED ( 35000 21340 ) N ;
    - logic_66 sg13g2_nand2_1 + PLACED ( 40000 21340 ) N ;
    - logic_67 sg13g2_nand2_1 + PLACED ( 45000 21340 ) N ;
    - logic_68 sg13g2_nand2_1 + PLACED ( 50000 21340 ) N ;
    - logic_69 sg13g2_nand2_1 + PLACED ( 55000 21340 ) N ;
    - logic_70 sg13g2_nand2_1 + PLACED ( 60000 21340 ) N ;
    - logic_71 sg13g2_nand2_1 + PLACED ( 65000 21340 ) N ;
    - logic_72 sg13g2_nand2_1 + PLACED ( 70000 21340 ) N ;
    - logic_73 sg13g2_nand2_1 + PLACED ( 75000 21340 ) N ;
    - logic_74 sg13g2_nand2_1 + PLACED ( 80000 21340 ) N ;
    - logic_75 sg13g2_nand2_1 + PLACED ( 85000 21340 ) N ;
    - logic_76 sg13g2_nand2_1 + PLACED ( 90000 21340 ) N ;
    - logic_77 sg13g2_nand2_1 + PLACED ( 95000 21340 ) N ;
    - logic_78 sg13g2_nand2_1 + PLACED ( 100000 21340 ) N ;
    - logic_79 sg13g2_nand2_1 + PLACED ( 105000 21340 ) N ;
    - logic_80 sg13g2_nand2_1 + PLACED ( 10000 25120 ) N ;
    - logic_81 sg13g2_nand2_1 + PLACED ( 15000 25120 ) N ;
    - logic_82 sg13g2_nand2_1 + PLACED ( 20000 25120 ) N ;
    - logic_83 sg13g2_nand2_1 + PLACED ( 25000 25120 ) N ;
    - logic_84 sg13g2_nand2_1 + PLACED ( 30000 25120 ) N ;
    - logic_85 sg13g2_nand2_1 + PLACED ( 35000 25120 ) N ;
    - logic_86 sg13g2_nand2_1 + PLACED ( 40000 25120 ) N ;
    - logic_87 sg13g2_nand2_1 + PLACED ( 45000 25120 ) N ;
    - logic_88 sg13g2_nand2_1 + PLACED ( 50000 25120 ) N ;
    - logic_89 sg13g2_nand2_1 + PLACED ( 55000 25120 ) N ;
    - logic_90 sg13g2_nand2_1 + PLACED ( 60000 25120 ) N ;
    - logic_91 sg13g2_nand2_1 + PLACED ( 65000 25120 ) N ;
    - logic_92 sg13g2_nand2_1 + PLACED ( 70000 25120 ) N ;
    - logic_93 sg13g2_nand2_1 + PLACED ( 75000 25120 ) N ;
    - logic_94 sg13g2_nand2_1 + PLACED ( 80000 25120 ) N ;
    - logic_95 sg13g2_nand2_1 + PLACED ( 85000 25120 ) N ;
    - logic_96 sg13g2_nand2_1 + PLACED ( 90000 25120 ) N ;
    - logic_97 sg13g2_nand2_1 + PLACED ( 95000 25120 ) N ;
    - logic_98 sg13g2_nand2_1 + PLACED ( 100000 25120 ) N ;
    - logic_99 sg13g2_nand2_1 + PLACED ( 105000 25120 ) N ;
    - DECAP_0 sg13g2_decap_4 + PLACED ( 200000 10000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
