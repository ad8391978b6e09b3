VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptk_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 100170 ) ;
ROW ROW_1 CoreSite 10080 11340 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 15120 N DO 375 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - buffer sg13g2_buf_8 + PLACED ( 10080 11340 ) FS ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 20160 15120 ) N ;
END COMPONENTS
END DESIGN
