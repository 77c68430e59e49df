# ---------------------------------------------------------------------
# check_floorplan_utilization.def
# Bad input: one macro in a full core
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mqm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98280 176580 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1780 BY 1 STEP 54 0 ;
ROW ROW_645 asap7sc7p5t 1080 175230 N DO 1780 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_head fakeram_256x128 + FIXED ( 1080 91488 ) FN ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
