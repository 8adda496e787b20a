# ============================================================================
# clock_skewed.def : one register thirty buffers behind the other
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 32 ;
    - early sg13g2_dfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - late sg13g2_dfrbpq_1 + PLACED ( 380160 11340 ) N ;
    - delay_0 sg13g2_buf_1 + PLACED ( 10080 41580 ) N ;
    - delay_1 sg13g2_buf_1 + PLACED ( 22080 41580 ) N ;
    - delay_2 sg13g2_buf_1 + PLACED ( 34080 41580 ) N ;
    - delay_3 sg13g2_buf_1 + PLACED ( 46080 41580 ) N ;
    - delay_4 sg13g2_buf_1 + PLACED ( 58080 41580 ) N ;
    - delay_5 sg13g2_buf_1 + PLACED ( 70080 41580 ) N ;
    - delay_6 sg13g2_buf_1 + PLACED ( 82080 41580 ) N ;
    - delay_7 sg13g2_buf_1 + PLACED ( 94080 41580 ) N ;
    - delay_8 sg13g2_buf_1 + PLACED ( 106080 41580 ) N ;
    - delay_9 sg13g2_buf_1 + PLACED ( 118080 41580 ) N ;
    - delay_10 sg13g2_buf_1 + PLACED ( 130080 41580 ) N ;
    - delay_11 sg13g2_buf_1 + PLACED ( 142080 41580 ) N ;
    - delay_12 sg13g2_buf_1 + PLACED ( 154080 41580 ) N ;
    - delay_13 sg13g2_buf_1 + PLACED ( 166080 41580 ) N ;
    - delay_14 sg13g2_buf_1 + PLACED ( 178080 41580 ) N ;
    - delay_15 sg13g2_buf_1 + PLACED ( 190080 41580 ) N ;
    - delay_16 sg13g2_buf_1 + PLACED ( 202080 41580 ) N ;
    - delay_17 sg13g2_buf_1 + PLACED ( 214080 41580 ) N ;
    - delay_18 sg13g2_buf_1 + PLACED ( 226080 41580 ) N ;
    - delay_19 sg13g2_buf_1 + PLACED ( 238080 41580 ) N ;
    - delay_20 sg13g2_buf_1 + PLACED ( 250080 41580 ) N ;
    - delay_21 sg13g2_buf_1 + PLACED ( 262080 41580 ) N ;
    - delay_22 sg13g2_buf_1 + PLACED ( 274080 41580 ) N ;
    - delay_23 sg13g2_buf_1 + PLACED ( 286080 41580 ) N ;
    - delay_24 sg13g2_buf_1 + PLACED ( 298080 41580 ) N ;
    - delay_25 sg13g2_buf_1 + PLACED ( 310080 41580 ) N ;
    - delay_26 sg13g2_buf_1 + PLACED ( 322080 41580 ) N ;
    - delay_27 sg13g2_buf_1 + PLACED ( 334080 41580 ) N ;
    - delay_28 sg13g2_buf_1 + PLACED ( 346080 41580 ) N ;
    - delay_29 sg13g2_buf_1 + PLACED ( 358080 41580 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 5000 360 ) N ;
END PINS
NETS 31 ;
    - core_clk ( PIN core_clk ) ( early CLK ) ( delay_0 A ) + USE CLOCK ;
    - delay_net_0 ( delay_0 X ) ( delay_1 A ) + USE CLOCK ;
    - delay_net_1 ( delay_1 X ) ( delay_2 A ) + USE CLOCK ;
    - delay_net_2 ( delay_2 X ) ( delay_3 A ) + USE CLOCK ;
    - delay_net_3 ( delay_3 X ) ( delay_4 A ) + USE CLOCK ;
    - delay_net_4 ( delay_4 X ) ( delay_5 A ) + USE CLOCK ;
    - delay_net_5 ( delay_5 X ) ( delay_6 A ) + USE CLOCK ;
    - delay_net_6 ( delay_6 X ) ( delay_7 A ) + USE CLOCK ;
    - delay_net_7 ( delay_7 X ) ( delay_8 A ) + USE CLOCK ;
    - delay_net_8 ( delay_8 X ) ( delay_9 A ) + USE CLOCK ;
    - delay_net_9 ( delay_9 X ) ( delay_10 A ) + USE CLOCK ;
    - delay_net_10 ( delay_10 X ) ( delay_11 A ) + USE CLOCK ;
    - delay_net_11 ( delay_11 X ) ( delay_12 A ) + USE CLOCK ;
    - delay_net_12 ( delay_12 X ) ( delay_13 A ) + USE CLOCK ;
    - delay_net_13 ( delay_13 X ) ( delay_14 A ) + USE CLOCK ;
    - delay_net_14 ( delay_14 X ) ( delay_15 A ) + USE CLOCK ;
    - delay_net_15 ( delay_15 X ) ( delay_16 A ) + USE CLOCK ;
    - delay_net_16 ( delay_16 X ) ( delay_17 A ) + USE CLOCK ;
    - delay_net_17 ( delay_17 X ) ( delay_18 A ) + USE CLOCK ;
    - delay_net_18 ( delay_18 X ) ( delay_19 A ) + USE CLOCK ;
    - delay_net_19 ( delay_19 X ) ( delay_20 A ) + USE CLOCK ;
    - delay_net_20 ( delay_20 X ) ( delay_21 A ) + USE CLOCK ;
    - delay_net_21 ( delay_21 X ) ( delay_22 A ) + USE CLOCK ;
    - delay_net_22 ( delay_22 X ) ( delay_23 A ) + USE CLOCK ;
    - delay_net_23 ( delay_23 X ) ( delay_24 A ) + USE CLOCK ;
    - delay_net_24 ( delay_24 X ) ( delay_25 A ) + USE CLOCK ;
    - delay_net_25 ( delay_25 X ) ( delay_26 A ) + USE CLOCK ;
    - delay_net_26 ( delay_26 X ) ( delay_27 A ) + USE CLOCK ;
    - delay_net_27 ( delay_27 X ) ( delay_28 A ) + USE CLOCK ;
    - delay_net_28 ( delay_28 X ) ( delay_29 A ) + USE CLOCK ;
    - delay_net_29 ( delay_29 X ) ( late CLK ) + USE CLOCK ;
END NETS
END DESIGN
