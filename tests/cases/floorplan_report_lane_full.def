VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptk_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 100170 ) ;
ROW ROW_1 CoreSite 10080 11340 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 15120 N DO 375 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - flop_0_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) FS ;
    - flop_0_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 11340 ) FS ;
    - flop_0_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 11340 ) FS ;
    - flop_0_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 11340 ) FS ;
    - flop_0_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 11340 ) FS ;
    - flop_0_5 sg13g2_sdfrbpq_1 + PLACED ( 94080 11340 ) FS ;
    - flop_0_6 sg13g2_sdfrbpq_1 + PLACED ( 110880 11340 ) FS ;
    - flop_1_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) N ;
    - flop_1_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 15120 ) N ;
    - flop_1_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 15120 ) N ;
    - flop_1_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 15120 ) N ;
    - flop_1_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 15120 ) N ;
    - flop_1_5 sg13g2_sdfrbpq_1 + PLACED ( 94080 15120 ) N ;
    - flop_1_6 sg13g2_sdfrbpq_1 + PLACED ( 110880 15120 ) N ;
END COMPONENTS
END DESIGN
