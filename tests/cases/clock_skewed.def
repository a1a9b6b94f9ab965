VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 3240 ) ;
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
      + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 1080 3240 ) S ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 2160 3240 ) S ;
    - qa + NET qa + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 3240 3240 ) S ;
    - qb + NET qb + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -12 0 ) ( 12 48 ) + PLACED ( 4320 3240 ) S ;
END PINS
COMPONENTS 9 ;
    - u_root BUFx4_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - u_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
    - u_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 3780 1890 ) N ;
    - u_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 5400 1890 ) N ;
    - u_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 7020 1890 ) N ;
    - u_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 8640 1890 ) N ;
    - u_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 10260 1890 ) N ;
    - u_near SDFHx1_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
    - u_far SDFHx1_ASAP7_75t_R + PLACED ( 11880 1080 ) FS ;
END COMPONENTS
NETS 11 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
    - clk_root ( u_root Y ) ( u_near CLK ) ( u_delay_0 A ) + USE CLOCK ;
    - clk_1 ( u_delay_0 Y ) ( u_delay_1 A ) + USE CLOCK ;
    - clk_2 ( u_delay_1 Y ) ( u_delay_2 A ) + USE CLOCK ;
    - clk_3 ( u_delay_2 Y ) ( u_delay_3 A ) + USE CLOCK ;
    - clk_4 ( u_delay_3 Y ) ( u_delay_4 A ) + USE CLOCK ;
    - clk_5 ( u_delay_4 Y ) ( u_delay_5 A ) + USE CLOCK ;
    - clk_far ( u_delay_5 Y ) ( u_far CLK ) + USE CLOCK ;
    - d ( PIN d ) ( u_near D ) ( u_far D ) ( u_near SI ) ( u_far SI ) ( u_near SE ) ( u_far SE ) ;
    - qa ( u_near QN ) ( PIN qa ) ;
    - qb ( u_far QN ) ( PIN qb ) ;
END NETS
END DESIGN
