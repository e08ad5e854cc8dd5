VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO handoff_bad
  FOREIGN handoff_bad 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 30.5 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.2 2 5.8 28 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 15 0.084 15.024 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.2 29.916 6.224 30 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8 0 8.024 0.084 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT  1 1 20 30 ;
    LAYER M2 ;
      RECT  1 1 20 25 ;
      RECT  12 25 20 30 ;
    LAYER M3 ;
      RECT  14 24 20 30 ;
    LAYER M4 ;
      RECT  1 1 14 24 ;
  END
END handoff_bad

END LIBRARY
