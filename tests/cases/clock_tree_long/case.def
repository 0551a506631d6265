VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN epdcch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 32 ;
    - early SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - late SDFHx1_ASAP7_75t_L + PLACED ( 34560 1080 ) N ;
    - delay_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - delay_1 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - delay_2 BUFx2_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - delay_3 BUFx2_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - delay_4 BUFx2_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - delay_5 BUFx2_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - delay_6 BUFx2_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
    - delay_7 BUFx2_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - delay_8 BUFx2_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
    - delay_9 BUFx2_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
    - delay_10 BUFx2_ASAP7_75t_L + PLACED ( 11880 2160 ) N ;
    - delay_11 BUFx2_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
    - delay_12 BUFx2_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
    - delay_13 BUFx2_ASAP7_75t_L + PLACED ( 15120 2160 ) N ;
    - delay_14 BUFx2_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
    - delay_15 BUFx2_ASAP7_75t_L + PLACED ( 17280 2160 ) N ;
    - delay_16 BUFx2_ASAP7_75t_L + PLACED ( 18360 2160 ) N ;
    - delay_17 BUFx2_ASAP7_75t_L + PLACED ( 19440 2160 ) N ;
    - delay_18 BUFx2_ASAP7_75t_L + PLACED ( 20520 2160 ) N ;
    - delay_19 BUFx2_ASAP7_75t_L + PLACED ( 21600 2160 ) N ;
    - delay_20 BUFx2_ASAP7_75t_L + PLACED ( 22680 2160 ) N ;
    - delay_21 BUFx2_ASAP7_75t_L + PLACED ( 23760 2160 ) N ;
    - delay_22 BUFx2_ASAP7_75t_L + PLACED ( 24840 2160 ) N ;
    - delay_23 BUFx2_ASAP7_75t_L + PLACED ( 25920 2160 ) N ;
    - delay_24 BUFx2_ASAP7_75t_L + PLACED ( 27000 2160 ) N ;
    - delay_25 BUFx2_ASAP7_75t_L + PLACED ( 28080 2160 ) N ;
    - delay_26 BUFx2_ASAP7_75t_L + PLACED ( 29160 2160 ) N ;
    - delay_27 BUFx2_ASAP7_75t_L + PLACED ( 30240 2160 ) N ;
    - delay_28 BUFx2_ASAP7_75t_L + PLACED ( 31320 2160 ) N ;
    - delay_29 BUFx2_ASAP7_75t_L + PLACED ( 32400 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 2160 ) N ;
END PINS
NETS 31 ;
    - clk ( PIN clk ) ( early CLK ) ( delay_0 A ) + USE CLOCK
      + ROUTED M4 ( 0 2160 ) ( 2160 * ) ;
    - stage_0 ( delay_0 Y ) ( delay_1 A ) + USE CLOCK ;
    - stage_1 ( delay_1 Y ) ( delay_2 A ) + USE CLOCK ;
    - stage_2 ( delay_2 Y ) ( delay_3 A ) + USE CLOCK ;
    - stage_3 ( delay_3 Y ) ( delay_4 A ) + USE CLOCK ;
    - stage_4 ( delay_4 Y ) ( delay_5 A ) + USE CLOCK ;
    - stage_5 ( delay_5 Y ) ( delay_6 A ) + USE CLOCK ;
    - stage_6 ( delay_6 Y ) ( delay_7 A ) + USE CLOCK ;
    - stage_7 ( delay_7 Y ) ( delay_8 A ) + USE CLOCK ;
    - stage_8 ( delay_8 Y ) ( delay_9 A ) + USE CLOCK ;
    - stage_9 ( delay_9 Y ) ( delay_10 A ) + USE CLOCK ;
    - stage_10 ( delay_10 Y ) ( delay_11 A ) + USE CLOCK ;
    - stage_11 ( delay_11 Y ) ( delay_12 A ) + USE CLOCK ;
    - stage_12 ( delay_12 Y ) ( delay_13 A ) + USE CLOCK ;
    - stage_13 ( delay_13 Y ) ( delay_14 A ) + USE CLOCK ;
    - stage_14 ( delay_14 Y ) ( delay_15 A ) + USE CLOCK ;
    - stage_15 ( delay_15 Y ) ( delay_16 A ) + USE CLOCK ;
    - stage_16 ( delay_16 Y ) ( delay_17 A ) + USE CLOCK ;
    - stage_17 ( delay_17 Y ) ( delay_18 A ) + USE CLOCK ;
    - stage_18 ( delay_18 Y ) ( delay_19 A ) + USE CLOCK ;
    - stage_19 ( delay_19 Y ) ( delay_20 A ) + USE CLOCK ;
    - stage_20 ( delay_20 Y ) ( delay_21 A ) + USE CLOCK ;
    - stage_21 ( delay_21 Y ) ( delay_22 A ) + USE CLOCK ;
    - stage_22 ( delay_22 Y ) ( delay_23 A ) + USE CLOCK ;
    - stage_23 ( delay_23 Y ) ( delay_24 A ) + USE CLOCK ;
    - stage_24 ( delay_24 Y ) ( delay_25 A ) + USE CLOCK ;
    - stage_25 ( delay_25 Y ) ( delay_26 A ) + USE CLOCK ;
    - stage_26 ( delay_26 Y ) ( delay_27 A ) + USE CLOCK ;
    - stage_27 ( delay_27 Y ) ( delay_28 A ) + USE CLOCK ;
    - stage_28 ( delay_28 Y ) ( delay_29 A ) + USE CLOCK ;
    - stage_29 ( delay_29 Y ) ( late CLK ) + USE CLOCK ;
END NETS
END DESIGN
