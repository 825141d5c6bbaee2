VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ilf
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18 0.084 18.024 ;
    END
  END in_valid
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14 0.084 14.024 ;
    END
  END in_ready
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16 0.084 16.024 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.024 0.084 ;
    END
  END ring_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4 1 4.024 1.084 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3 1 4.6 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 1 7.6 19 ;
      LAYER M8 ;
        RECT  1 5 9 6.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 20 ;
    LAYER M2 ;
     RECT  0 0 10 20 ;
    LAYER M3 ;
     RECT  0 0 10 20 ;
    LAYER M4 ;
     RECT  0 0 10 20 ;
    LAYER M5 ;
     RECT  0.2 0.2 10 20 ;
    LAYER M6 ;
     RECT  0 0 10 20 ;
    LAYER M8 ;
     RECT  0 0 10 20 ;
  END
END ilf

END LIBRARY
