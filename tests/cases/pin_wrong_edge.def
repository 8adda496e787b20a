# ============================================================================
# pin_wrong_edge.def : cmd_valid on the east edge, a bad pin side
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN window_fetch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2300000 1530000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 4707 BY 1 STEP 480 0 ;
ROW ROW_392 CoreSite 20160 1504440 N DO 4707 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_bank_l0_chroma.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 330240 555660 ) FS ;
    - u_bank_l0_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 330240 37800 ) FS ;
    - u_bank_l0_odd.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 330240 351540 ) N ;
    - u_bank_l1_chroma.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1365120 555660 ) FS ;
    - u_bank_l1_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1365120 37800 ) FS ;
    - u_bank_l1_odd.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1365120 351540 ) N ;
    - u_queue.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 40320 1130220 ) FS ;
    - u_return_buffer.u_return_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1556640 1349460 ) N ;
    - u_return_buffer.u_return_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 40320 1349460 ) N ;
END COMPONENTS
PINS 2 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2299640 1082340 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 299040 360 ) N ;
END PINS
END DESIGN
