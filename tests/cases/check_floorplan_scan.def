# ---------------------------------------------------------------------
# check_floorplan_scan.def
# Bad input: a plain flop and one chain
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mqm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98280 176580 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1780 BY 1 STEP 54 0 ;
ROW ROW_645 asap7sc7p5t 1080 175230 N DO 1780 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 20250 ) N ;
    - u_scan SDFHx1_ASAP7_75t_R + PLACED ( 30024 20250 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 21000 0 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan QN ) ;
END NETS
END DESIGN
