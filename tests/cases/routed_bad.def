VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iommu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 172584 274320 ) ;
VIAS 1 ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 2 ;
    - u_near BUFx4_ASAP7_75t_R + PLACED ( 140000 249480 ) N ;
    - u_far BUFx4_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 145964 247700 ) ( 172584 274320 ) ;
    - LAYER M2 RECT ( 145964 247700 ) ( 172584 274320 ) ;
    - LAYER M3 RECT ( 145964 247700 ) ( 172584 274320 ) ;
    - LAYER M4 RECT ( 145964 247700 ) ( 172584 274320 ) ;
    - PLACEMENT RECT ( 145964 247700 ) ( 170964 272700 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1620 250020 ) ( 170964 250020 )
      NEW M5 120 + SHAPE STRIPE ( 150000 1620 ) ( 150000 272700 )
      NEW M4 0 + SHAPE STRIPE ( 150000 100000 ) VIA45_1_2_58_58 ;
END SPECIALNETS
NETS 4 ;
    - near_edge ( u_near A ) ( u_far Y ) + USE SIGNAL
      + ROUTED M2 ( 144000 249000 ) RECT ( -23 -9 -5 9 )
      NEW M3 ( 145000 247000 ) ( * 247600 )
      NEW M2 ( 145000 247600 ) VIA23 ;
    - into_keepout ( u_near Y ) + USE SIGNAL
      + ROUTED M4 ( 140000 250020 ) ( 150000 * ) ;
    - down_into_keepout ( u_far A ) + USE SIGNAL
      + ROUTED M5 ( 145000 260000 ) VIA45 ( 150000 260000 ) ;
    - over_m7 + USE SIGNAL
      + ROUTED M7 ( 20000 30000 ) ( * 40000 ) VIA78 ;
END NETS
END DESIGN
