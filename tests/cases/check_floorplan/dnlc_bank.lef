VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dnlc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 42 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 20.968 0.2 21.032 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 30 42 ;
  END
END dnlc_bank

END LIBRARY
