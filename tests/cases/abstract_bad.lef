VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wombat_ppe
  FOREIGN wombat_ppe 0 0 ;
  CLASS BLOCK ;
  SIZE 1837.5 BY 1470 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  908.06 0 908.26 0.72 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  879.26 0 879.46 0.72 ;
    END
  END irq
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1070.9 0.72 1071.1 ;
    END
  END hdr_valid
  PIN hdr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 362.46 0.72 362.66 ;
    END
  END hdr_data[3]
  PIN desc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1836.78 491.3 1837.5 491.5 ;
    END
  END desc_valid
  PIN desc_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1836.78 667.7 1837.5 667.9 ;
    END
  END desc_data[5]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1761.38 11.12 1763.58 1253.66 ;
        RECT  1610.18 11.12 1612.38 1455.93 ;
        RECT  98.18 11.12 100.38 1455.93 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1799.18 11.12 1801.38 1455.52 ;
        RECT  1572.38 11.12 1574.58 1455.52 ;
        RECT  60.38 11.12 62.58 1455.52 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT 0.000 0.000 1837.500 1255.300 ;
     RECT 0.000 1255.300 1627.360 1470.000 ;
    LAYER Metal2 ;
     RECT 0.000 0.000 1837.500 1255.300 ;
     RECT 0.000 1255.300 1627.360 1470.000 ;
    LAYER Metal4 ;
     RECT 0.000 0.000 1837.500 1255.300 ;
     RECT 0.000 1255.300 1627.360 1470.000 ;
    LAYER Metal5 ;
     RECT 0.000 0.000 1837.500 1255.300 ;
     RECT 0.000 1255.300 1627.360 1470.000 ;
    LAYER TopMetal1 ;
     RECT 0.000 0.000 1837.500 1255.300 ;
     RECT 0.000 1255.300 1627.360 1470.000 ;
    LAYER TopMetal2 ;
     RECT 400.000 400.000 600.000 600.000 ;
  END
END wombat_ppe
END LIBRARY
