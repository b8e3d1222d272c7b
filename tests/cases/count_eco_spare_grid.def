VERSION 5.8 ;
DESIGN pou_slice ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - _00101_ AND2x2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - spare_000_tie TIELOx1_ASAP7_75t_R + PLACED ( 1296 2160 ) N ;
    - spare_000_00 INVx1_ASAP7_75t_R + PLACED ( 1512 2160 ) N ;
    - spare_000_01 AND2x2_ASAP7_75t_R + PLACED ( 1728 2160 ) N ;
    - spare_000_02 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 2592 2160 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 20000 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 10000 2160 ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - spare_000_lo ( spare_000_tie L ) ( spare_000_00 A ) ( spare_000_01 A ) ( spare_000_01 B ) ( spare_000_02 A ) + USE SIGNAL ;
    - _00001_ ( _00101_ Y ) + USE SIGNAL ;
    - _00002_ ( _00101_ A ) ( _00101_ B ) + USE SIGNAL ;
END NETS
END DESIGN
