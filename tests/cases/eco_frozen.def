VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iommu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 103240 160180 ) ;
ROW ROW_0 asap7sc7p5t 1620 1620 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1620 1890 FS DO 1850 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bad_ram fakeram_256x128 + FIXED ( 1620 20000 ) N ;
    - u_good_ram fakeram_256x128 + FIXED ( 30000 20000 ) FN ;
    - u_stray BUFx2_ASAP7_75t_R + PLACED ( 95000 150000 ) N ;
END COMPONENTS
PINS 2 ;
    - eng_treq_valid + NET eng_treq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 50000 160180 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 50000 0 ) N ;
END PINS
NETS 2 ;
    - eng_treq_valid ( PIN eng_treq_valid ) ( u_stray A ) + USE SIGNAL ;
    - axi_arvalid ( PIN axi_arvalid ) ( u_stray Y ) + USE SIGNAL ;
END NETS
END DESIGN
