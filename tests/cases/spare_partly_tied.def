VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - spare_bad_0_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_bad_0_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - logic_inverter INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_bad_0_tie_1_lo ( spare_bad_0_tie_1 L ) ( spare_bad_0_NAND2x1_0 B ) + USE SIGNAL ;
    - patch_net ( logic_inverter Y ) ( spare_bad_0_NAND2x1_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
