# ---------------------------------------------------------------------
# check_floorplan_slvt.def
# Bad input: half of the cells SLVT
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
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 20034 20250 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 40014 20250 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
