VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 7560 2160 ) N ;
END COMPONENTS
END DESIGN
