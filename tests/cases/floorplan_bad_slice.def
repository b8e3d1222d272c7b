VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pou_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_record_ram fakeram_256x64 + FIXED ( 1080 4000 ) N ;
    - u_stage DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - u_scan SDFHx1_ASAP7_75t_R + PLACED ( 31000 1350 ) FS ;
    - u_near NAND2x1_ASAP7_75t_R + PLACED ( 18500 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 20000 0 ) N ;
    - rel_valid + NET rel_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 400 )
        + PLACED ( 21000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 400 12 )
        + PLACED ( 0 20000 ) N ;
END PINS
NETS 3 ;
    - desc_valid ( PIN desc_valid ) ( u_stage D ) + USE SIGNAL ;
    - rel_valid ( PIN rel_valid ) ( u_stage QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan SI ) + USE SIGNAL ;
END NETS
END DESIGN
