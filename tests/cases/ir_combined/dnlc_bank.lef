VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dnlc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 28 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 13.976 0.2 14.024 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 12.248 0.2 12.296 ;
    END
  END ring_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1 4 19 4.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1 8 19 8.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 28 ;
  END
END dnlc_bank

END LIBRARY
