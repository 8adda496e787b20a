# ============================================================================
# supply_open.def : a buffer whose supply pins are on no net
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN window_fetch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2300000 1530000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 4707 BY 1 STEP 480 0 ;
ROW ROW_392 CoreSite 20160 1504440 N DO 4707 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_lone_buffer sg13g2_buf_1 + PLACED ( 1200000 900000 ) N ;
END COMPONENTS
PINS 2 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1082340 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 299040 360 ) N ;
END PINS
END DESIGN
