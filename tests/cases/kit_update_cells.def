VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN epdcch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - three_group AOI31xp33_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - slvt_flop SDFHx1_ASAP7_75t_SL + PLACED ( 1080 2160 ) N ;
    - slvt_nand NAND2xp33_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - slvt_inverter INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
