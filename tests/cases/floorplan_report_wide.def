VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 981120 158760 ) ;
ROW ROW_1 CoreSite 20160 22680 FS DO 1960 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 132300 N DO 1960 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_lane0 ptk_lane + FIXED ( 20160 30240 ) N ;
    - u_lane1 ptk_lane + FIXED ( 260320 30240 ) N ;
    - u_lane2 ptk_lane + FIXED ( 500480 30240 ) N ;
    - u_lane3 ptk_lane + FIXED ( 760640 30240 ) N ;
    - buffer sg13g2_buf_8 + PLACED ( 20160 22680 ) FS ;
END COMPONENTS
END DESIGN
