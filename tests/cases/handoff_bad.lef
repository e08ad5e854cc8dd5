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
      RECT  0 0 20 30 ;
    LAYER M2 ;
      RECT  0 0 20 30 ;
    LAYER M3 ;
      RECT  0 0 20 9 ;
      RECT  0 9 9 10 ;
      RECT  10 9 20 10 ;
      RECT  0 10 20 30 ;
    LAYER M4 ;
      RECT  0.156 0 20 25 ;
      RECT  0.156 25 15 30 ;
      RECT  0 0 0.156 14.928 ;
      RECT  0 15.096 0.156 30 ;
    LAYER M5 ;
      RECT  0 0.156 20 29.844 ;
      RECT  0 0 7.928 0.156 ;
      RECT  8.096 0 20 0.156 ;
      RECT  0 29.844 6.128 30 ;
      RECT  6.296 29.844 20 30 ;
    LAYER M6 ;
      RECT  0 0 20 30 ;
    LAYER M7 ;
      RECT  0 0 20 30 ;
    LAYER M8 ;
      RECT  1 9.2 19 10.8 ;
    LAYER LVTN ;
      RECT  2 2 4 4 ;
  END
END handoff_bad

END LIBRARY
