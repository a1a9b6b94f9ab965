VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clock_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 2.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 2.688 2.08 2.712 2.16 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 5.4 2.16 ;
  END
END clock_block

END LIBRARY
