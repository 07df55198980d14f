VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sinr_tile ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 31 ;
    - slvt_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 216 1080 ) N ;
    - slvt_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 432 1080 ) N ;
    - slvt_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 648 1080 ) N ;
    - slvt_4 NAND2xp5_ASAP7_75t_SL + PLACED ( 864 1080 ) N ;
    - slvt_5 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - slvt_6 NAND2xp5_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - slvt_7 NAND2xp5_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - slvt_8 NAND2xp5_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - slvt_9 NAND2xp5_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
    - lvt_1 INVx2_ASAP7_75t_L + PLACED ( 216 2160 ) FS ;
    - lvt_2 INVx2_ASAP7_75t_L + PLACED ( 432 2160 ) FS ;
    - lvt_3 INVx2_ASAP7_75t_L + PLACED ( 648 2160 ) FS ;
    - lvt_4 INVx2_ASAP7_75t_L + PLACED ( 864 2160 ) FS ;
    - lvt_5 INVx2_ASAP7_75t_L + PLACED ( 1080 2160 ) FS ;
    - lvt_6 INVx2_ASAP7_75t_L + PLACED ( 1296 2160 ) FS ;
    - lvt_7 INVx2_ASAP7_75t_L + PLACED ( 1512 2160 ) FS ;
    - lvt_8 INVx2_ASAP7_75t_L + PLACED ( 1728 2160 ) FS ;
    - lvt_9 INVx2_ASAP7_75t_L + PLACED ( 1944 2160 ) FS ;
    - lvt_10 INVx2_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - lvt_11 INVx2_ASAP7_75t_L + PLACED ( 2376 2160 ) FS ;
    - lvt_12 INVx2_ASAP7_75t_L + PLACED ( 2592 2160 ) FS ;
    - lvt_13 INVx2_ASAP7_75t_L + PLACED ( 2808 2160 ) FS ;
    - lvt_14 INVx2_ASAP7_75t_L + PLACED ( 3024 2160 ) FS ;
    - lvt_15 INVx2_ASAP7_75t_L + PLACED ( 3240 2160 ) FS ;
    - lvt_16 INVx2_ASAP7_75t_L + PLACED ( 3456 2160 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 2160 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 8000 1080 ) N ;
    - fill_2 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 8000 2160 ) N ;
    - fill_3 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 8000 3240 ) N ;
    - decap_1 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 9000 1080 ) N ;
END COMPONENTS
END DESIGN
