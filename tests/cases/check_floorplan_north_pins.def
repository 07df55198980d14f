VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sinr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 71064 48060 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1276 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 30000 1080 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -270 ) ( 12 270 )
        + PLACED ( 35532 47790 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -270 ) ( 9 270 )
        + PLACED ( 35001 47790 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -270 ) ( 12 270 )
        + PLACED ( 36012 47790 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
