VERSION 5.8 ;
DESIGN pou_slice ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - _00101_ AND2x4_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - _00102_ INVx1_ASAP7_75t_R + PLACED ( 1296 3240 ) FS ;
    - late_retry_cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 1728 3240 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 1944 3240 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 20000 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 20000 2160 ) + USE POWER ;
END SPECIALNETS
END DESIGN
