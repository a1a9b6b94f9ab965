VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taps_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - near_0 INVx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - far_0 INVx1_ASAP7_75t_R + PLACED ( 64800 1080 ) N ;
    - loose_0 INVx1_ASAP7_75t_R + UNPLACED ;
END COMPONENTS
END DESIGN
