VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 16 ;
    - pad_west_00_in_0 sg13g2_IOPadIn + PLACED ( 140000 300000 ) FW ;
    - IO_BOND_pad_west_00_in_0 bondpad_70x70 + PLACED ( 70000 300000 ) FW ;
    - pad_west_01_in_1 sg13g2_IOPadIn + PLACED ( 140000 400000 ) FW ;
    - IO_BOND_pad_west_01_in_1 bondpad_70x70 + PLACED ( 70000 400000 ) FW ;
    - pad_west_02_in_2 sg13g2_IOPadIn + PLACED ( 140000 500000 ) FW ;
    - IO_BOND_pad_west_02_in_2 bondpad_70x70 + PLACED ( 70000 500000 ) FW ;
    - pad_west_03_in_3 sg13g2_IOPadIn + PLACED ( 140000 600000 ) FW ;
    - IO_BOND_pad_west_03_in_3 bondpad_70x70 + PLACED ( 70000 600000 ) FW ;
    - pad_north_00_supply sg13g2_IOPadVdd + PLACED ( 300000 680000 ) FS ;
    - IO_BOND_pad_north_00_supply bondpad_70x70 + PLACED ( 300000 860000 ) FS ;
    - pad_north_01_supply sg13g2_IOPadVss + PLACED ( 400000 680000 ) FS ;
    - IO_BOND_pad_north_01_supply bondpad_70x70 + PLACED ( 400000 860000 ) FS ;
    - pad_north_02_supply sg13g2_IOPadVdd + PLACED ( 500000 680000 ) FS ;
    - IO_BOND_pad_north_02_supply bondpad_70x70 + PLACED ( 500000 860000 ) FS ;
    - pad_north_03_supply sg13g2_IOPadVss + PLACED ( 600000 680000 ) FS ;
    - IO_BOND_pad_north_03_supply bondpad_70x70 + PLACED ( 600000 860000 ) FS ;
END COMPONENTS
PINS 4 ;
    - in_0 + NET in_0 + DIRECTION INPUT + USE SIGNAL ;
    - in_1 + NET in_1 + DIRECTION INPUT + USE SIGNAL ;
    - in_2 + NET in_2 + DIRECTION INPUT + USE SIGNAL ;
    - in_3 + NET in_3 + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - in_0 ( PIN in_0 ) ( pad_west_00_in_0 pad ) ( IO_BOND_pad_west_00_in_0 pad ) ;
    - in_1 ( PIN in_1 ) ( pad_west_01_in_1 pad ) ( IO_BOND_pad_west_01_in_1 pad ) ;
    - in_2 ( PIN in_2 ) ( pad_west_02_in_2 pad ) ( IO_BOND_pad_west_02_in_2 pad ) ;
    - in_3 ( PIN in_3 ) ( pad_west_03_in_3 pad ) ( IO_BOND_pad_west_03_in_3 pad ) ;
END NETS
END DESIGN
