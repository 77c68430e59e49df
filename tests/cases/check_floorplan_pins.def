# ---------------------------------------------------------------------
# check_floorplan_pins.def
# Bad input: a signal pin on the north edge
# ---------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mqm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 98280 176580 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1780 BY 1 STEP 54 0 ;
ROW ROW_645 asap7sc7p5t 1080 175230 N DO 1780 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_head fakeram_256x128 + FIXED ( 1080 91488 ) FN ;
    - u_rep0 fakeram_256x64 + FIXED ( 80460 133488 ) N ;
    - u_rep1 fakeram_256x64 + FIXED ( 80460 91488 ) N ;
    - u_bank0 fakeregfile_128x64 + FIXED ( 1080 16272 ) FN ;
    - u_bank1 fakeregfile_128x64 + FIXED ( 37746 16272 ) N ;
    - u_bank2 fakeregfile_128x64 + FIXED ( 52110 16272 ) FN ;
    - u_bank3 fakeregfile_128x64 + FIXED ( 88830 16272 ) N ;
    - u_bank4 fakeregfile_128x64 + FIXED ( 1080 53856 ) FN ;
    - u_bank5 fakeregfile_128x64 + FIXED ( 37746 53856 ) N ;
    - u_bank6 fakeregfile_128x64 + FIXED ( 52110 53856 ) FN ;
    - u_bank7 fakeregfile_128x64 + FIXED ( 88830 53856 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 49200 0 ) N ;
    - uc_valid + NET uc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 30000 176340 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -12 0 ) ( 12 288 )
        + FIXED ( 500 10000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
