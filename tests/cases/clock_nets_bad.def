VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_nets_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
GCELLGRID X 0 DO 14 STEP 7200 ;
GCELLGRID Y 0 DO 14 STEP 7200 ;
NONDEFAULTRULES 1 ;
    - clock_double
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - root_buf sg13g2_buf_8 + PLACED ( 20160 18900 ) N ;
    - branch_buf sg13g2_buf_8 + PLACED ( 60000 18900 ) N ;
    - leaf_buf sg13g2_buf_8 + PLACED ( 60000 68040 ) N ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 20160 68040 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET clk_root + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 10080 99640 ) N ;
END PINS
NETS 4 ;
    - clk_root ( PIN core_clk ) ( root_buf A ) + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED Metal4 ( 10080 99640 ) ( * 30000 )
      NEW Metal5 ( 10080 30000 ) ( 21120 * )
      NEW Metal4 ( 21120 30000 ) ( * 20580 )
      NEW Metal4 ( 10080 30000 ) Via4_YX
      NEW Metal4 ( 21120 30000 ) Via4_YX
      NEW Metal3 ( 21120 20580 ) Via3_XY
      NEW Metal2 ( 21120 20580 ) Via2_YX
      NEW Metal1 ( 21120 20580 ) Via1_XY ;
    - clk_trunk ( root_buf X ) ( branch_buf A ) + USE CLOCK
      + ROUTED Metal4 ( 25440 20580 ) ( * 25000 )
      NEW Metal5 ( 25440 25000 ) ( 60960 * )
      NEW Metal4 ( 60960 25000 ) ( * 20580 )
      NEW Metal4 ( 25440 25000 ) Via4_YX
      NEW Metal4 ( 60960 25000 ) Via4_YX
      NEW Metal3 ( 25440 20580 ) Via3_XY
      NEW Metal2 ( 25440 20580 ) Via2_YX
      NEW Metal1 ( 25440 20580 ) Via1_XY
      NEW Metal3 ( 60960 20580 ) Via3_XY
      NEW Metal2 ( 60960 20580 ) Via2_YX
      NEW Metal1 ( 60960 20580 ) Via1_XY ;
    - clk_branch ( branch_buf X ) ( leaf_buf A ) + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED Metal2 ( 65400 20580 ) ( * 69720 )
      NEW Metal3 ( 65400 69720 ) ( 60960 * )
      NEW Metal2 ( 65400 69720 ) Via2_YX
      NEW Metal2 ( 60960 69720 ) Via2_YX
      NEW Metal1 ( 65400 20580 ) Via1_XY
      NEW Metal1 ( 60960 69720 ) Via1_XY ;
    - clk_leaf ( leaf_buf X ) ( flop CLK ) + USE CLOCK
      + ROUTED Metal3 ( 65400 72000 ) ( 31680 * )
      NEW Metal2 ( 65400 69720 ) ( * 72000 )
      NEW Metal2 ( 31680 69720 ) ( * 72000 )
      NEW Metal2 ( 65400 72000 ) Via2_YX
      NEW Metal2 ( 31680 72000 ) Via2_YX
      NEW Metal1 ( 65400 69720 ) Via1_XY
      NEW Metal1 ( 31680 69720 ) Via1_XY ;
END NETS
END DESIGN
