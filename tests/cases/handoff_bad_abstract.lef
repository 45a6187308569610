VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kenora_chip
  FOREIGN kenora_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2500 BY 2541 ;
  PIN a_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1176 140 1246 ;
    END
  END a_clk
  PIN a_tx
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 820 140 890 ;
    END
  END a_tx
  OBS
    LAYER TopMetal2 ;
     RECT  70 70 2430 2471 ;
  END
END kenora_chip
END LIBRARY
