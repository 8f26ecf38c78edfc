VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cce_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 134000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 132650 N DO 2200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_bank0 fakeram_256x128 + FIXED ( 4000 2000 ) N ;
    - u_bank1 fakeram_256x128 + FIXED ( 32000 2000 ) N ;
    - u_bank2 fakeram_256x128 + FIXED ( 60000 2000 ) FN ;
    - u_bank3 fakeram_256x128 + FIXED ( 88000 2000 ) N ;
    - near_bank BUFx2_ASAP7_75t_R + PLACED ( 21000 40000 ) N ;
    - port_buffer BUFx2_ASAP7_75t_R + PLACED ( 50000 120000 ) N ;
    - lane_flop SDFHx1_ASAP7_75t_R + PLACED ( 52000 120000 ) N ;
END COMPONENTS
PINS 5 ;
    - e_in[0] + NET e_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -36 ) ( 36 36 )
        + PLACED ( 60000 134000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -36 ) ( 36 36 )
        + PLACED ( 50000 134000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -36 ) ( 36 36 )
        + PLACED ( 51000 134000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -36 ) ( 36 36 )
        + PLACED ( 52000 134000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -36 ) ( 36 36 )
        + PLACED ( 53000 134000 ) N ;
END PINS
NETS 5 ;
    - e_in[0] ( PIN e_in[0] ) ( near_bank A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( port_buffer A ) + USE SIGNAL ;
    - scan_head ( port_buffer Y ) ( lane_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( lane_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
END NETS
END DESIGN
