VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ilf
  FOREIGN ilf 0 0 ;
  CLASS BLOCK ;
  SIZE 163.35 BY 326.7 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 218.016 0.084 218.04 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 315.888 0.084 315.912 ;
    END
  END in_data[0]
END ilf

END LIBRARY
