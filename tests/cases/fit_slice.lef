VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pou_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 123.552 BY 104.22 ;
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.0 103.8 60.024 104.22 ;
    END
  END desc_valid
  PIN rel_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 60.0 0.0 60.024 0.42 ;
    END
  END rel_valid
END pou_slice

END LIBRARY
