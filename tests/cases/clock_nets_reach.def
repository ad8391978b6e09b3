VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_nets_reach ;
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
COMPONENTS 3 ;
    - root_buf sg13g2_buf_8 + PLACED ( 20160 18900 ) N ;
    - near_buf sg13g2_buf_8 + PLACED ( 60000 18900 ) N ;
    - far_buf sg13g2_buf_8 + PLACED ( 60000 49140 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET clk_root + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 10080 99640 ) N ;
END PINS
NETS 3 ;
    - clk_root ( PIN core_clk ) ( root_buf A ) + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED Metal4 ( 10080 99640 ) ( * 30000 )
      NEW Metal5 ( 10080 30000 ) ( 21120 * )
      NEW Metal4 ( 21120 30000 ) ( * 20580 )
      NEW Metal4 ( 10080 30000 ) Via4_YX
      NEW Metal4 ( 21120 30000 ) Via4_YX
      NEW Metal3 ( 21120 20580 ) Via3_XY
      NEW Metal2 ( 21120 20580 ) Via2_YX
      NEW Metal1 ( 21120 20580 ) Via1_XY ;
    - clk_near ( root_buf X ) ( near_buf A ) + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED Metal4 ( 25440 20580 ) ( * 25200 )
      NEW Metal5 ( 25440 25200 ) ( 60960 * )
      NEW Metal4 ( 60960 25200 ) ( * 22260 )
      NEW Metal2 ( 60960 22260 ) ( * 20580 )
      NEW Metal4 ( 25440 25200 ) Via4_YX
      NEW Metal4 ( 60960 25200 ) Via4_YX
      NEW Metal3 ( 25440 20580 ) Via3_XY
      NEW Metal2 ( 25440 20580 ) Via2_YX
      NEW Metal1 ( 25440 20580 ) Via1_XY
      NEW Metal3 ( 60960 22260 ) Via3_XY
      NEW Metal2 ( 60960 22260 ) Via2_YX
      NEW Metal1 ( 60960 20580 ) Via1_XY ;
    - clk_far ( near_buf X ) ( far_buf A ) + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED Metal4 ( 65280 20580 ) ( * 30240 )
      NEW Metal5 ( 65280 30240 ) ( 60960 * )
      NEW Metal4 ( 60960 30240 ) ( * 53340 )
      NEW Metal2 ( 60960 53340 ) ( * 50820 )
      NEW Metal4 ( 65280 30240 ) Via4_YX
      NEW Metal4 ( 60960 30240 ) Via4_YX
      NEW Metal3 ( 65280 20580 ) Via3_XY
      NEW Metal2 ( 65280 20580 ) Via2_YX
      NEW Metal1 ( 65280 20580 ) Via1_XY
      NEW Metal3 ( 60960 53340 ) Via3_XY
      NEW Metal2 ( 60960 53340 ) Via2_YX
      NEW Metal1 ( 60960 50820 ) Via1_XY ;
END NETS
END DESIGN
