VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iommu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 172584 274320 ) ;
COMPONENTS 14 ;
    - u_ram fakeram_256x128 + FIXED ( 1620 20000 ) N ;
    - u_fast_0 NAND2x1_ASAP7_75t_SL + PLACED ( 30024 1620 ) N ;
    - u_fast_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 30240 1620 ) N ;
    - u_fast_2 BUFx4_ASAP7_75t_SL + PLACED ( 31536 1620 ) N ;
    - u_fast_3 INVx2_ASAP7_75t_SL + PLACED ( 32076 1620 ) N ;
    - u_low_0 NAND2x1_ASAP7_75t_L + PLACED ( 30024 1890 ) FS ;
    - u_low_1 BUFx4_ASAP7_75t_L + PLACED ( 30240 1890 ) FS ;
    - u_regular_0 SDFHx1_ASAP7_75t_R + PLACED ( 31536 1890 ) FS ;
    - u_regular_1 INVx2_ASAP7_75t_R + PLACED ( 33480 1890 ) FS ;
    - u_regular_2 AO21x1_ASAP7_75t_R + PLACED ( 33696 1890 ) FS ;
    - u_regular_3 NOR2x1_ASAP7_75t_R + PLACED ( 34020 1890 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 29808 1620 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 32292 1620 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_SL + PLACED ( 32400 1620 ) N ;
END COMPONENTS
END DESIGN
