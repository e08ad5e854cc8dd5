VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -13000 ) ( 800 13000 )
        + FIXED ( 5000 15000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 15012 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6012 29958 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8012 42 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 15000 25000 ) ( 20000 30000 ) ;
    - LAYER M2 RECT ( 15000 25000 ) ( 20000 30000 ) ;
    - LAYER M3 RECT ( 15000 25000 ) ( 20000 30000 ) ;
    - LAYER M4 RECT ( 15000 25000 ) ( 20000 30000 ) ;
    - PLACEMENT RECT ( 15000 25000 ) ( 19000 29000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 2000 ) ( 5000 28000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 10000 ) ( 19000 10000 ) ;
END SPECIALNETS
END DESIGN
