VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pou_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1163416 130410 ) ;
COMPONENTS 8 ;
    - u_slice0 pou_slice + FIXED ( 10000 24000 ) N ;
    - u_slice1 pou_slice + FIXED ( 143552 24000 ) N ;
    - u_slice2 pou_slice + FIXED ( 277104 24000 ) N ;
    - u_slice3 pou_slice + FIXED ( 410656 24000 ) N ;
    - u_slice4 pou_slice + FIXED ( 624208 24000 ) FN ;
    - u_slice5 pou_slice + FIXED ( 757760 24000 ) FN ;
    - u_slice6 pou_slice + FIXED ( 896312 24000 ) FN ;
    - u_slice7 pou_slice + FIXED ( 1029864 24000 ) FN ;
END COMPONENTS
PINS 9 ;
    - desc0_valid + NET desc0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 70000 130410 ) N ;
    - desc3_valid + NET desc3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 350000 130410 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 580000 0 ) N ;
    - fab_req0_valid + NET fab_req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 590000 0 ) N ;
    - fab_rsp_ready + NET fab_rsp_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 60000 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 62000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 64000 ) N ;
    - spare_out + NET spare_out + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1163416 64000 ) N ;
END PINS
END DESIGN
