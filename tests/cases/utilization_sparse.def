VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_sparse ;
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
ROW ROW_8 asap7sc7p5t 540 2700 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 N DO 350 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) FS ;
END COMPONENTS
END DESIGN
