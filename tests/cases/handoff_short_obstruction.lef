VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tdi_feeder
  FOREIGN tdi_feeder 0 0 ;
  CLASS BLOCK ;
  SIZE 488.16 BY 260.82 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.08 0 244.104 0.192 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT  0 0 487.08 260.82 ;
    LAYER M2 ;
     RECT  0 0 487.08 260.82 ;
    LAYER M3 ;
     RECT  0 0 487.08 260.82 ;
    LAYER M4 ;
     RECT  0 0 487.08 260.82 ;
    LAYER M5 ;
     RECT  0 0 487.08 260.82 ;
    LAYER M6 ;
     RECT  0 0 487.08 260.82 ;
    LAYER M7 ;
     RECT  0 0 487.08 260.82 ;
    LAYER M8 ;
     RECT  0 0 487.08 260.82 ;
    LAYER M9 ;
     RECT  0 0 487.08 260.82 ;
  END
END tdi_feeder
END LIBRARY
