VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO flat_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4.32 BY 2.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 4.236 0.48 4.32 0.504 ;
    END
  END clk
  PIN in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.236 0.96 4.32 0.984 ;
    END
  END in
  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.236 1.44 4.32 1.464 ;
    END
  END out
END flat_block

END LIBRARY
