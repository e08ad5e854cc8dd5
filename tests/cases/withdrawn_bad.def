VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iommu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - _1_ AO32x1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 8000 5000 ) N ;
    - _3_ BUFx2_ASAP7_75t_R + PLACED ( 11000 5000 ) N ;
END COMPONENTS
END DESIGN
