VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_block_late ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 6480 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 N DO 350 BY 1 STEP 54 0 ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 1080 6480 ) S ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 2160 6480 ) S ;
    - qa + NET qa + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 3240 6480 ) S ;
    - qb + NET qb + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 4320 6480 ) S ;
END PINS
COMPONENTS 4 ;
    - u_root BUFx4_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - u_near SDFHx1_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
    - u_far SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - u_block_0 clock_block + FIXED ( 10800 3240 ) N ;
END COMPONENTS
NETS 5 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
    - clk_root ( u_root Y ) ( u_near CLK ) ( u_far CLK ) ( u_block_0 clk ) + USE CLOCK ;
    - d ( PIN d ) ( u_near D ) ( u_far D ) ( u_near SI ) ( u_far SI ) ( u_near SE ) ( u_far SE ) ;
    - qa ( u_near QN ) ( PIN qa ) ;
    - qb ( u_far QN ) ( PIN qb ) ;
END NETS
END DESIGN
