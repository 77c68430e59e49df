# ---------------------------------------------------------------------
# check_floorplan_outline.def
# Bad input: die wider than tall
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mqm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176580 98280 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3230 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 1080 96930 N DO 3230 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
