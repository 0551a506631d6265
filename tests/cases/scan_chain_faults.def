VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN epdcch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( first CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( second CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( second D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - shift ( first QN ) ( second SI ) ( first D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
END NETS
END DESIGN
