VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hst_lane
  FOREIGN hst_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 999.84 BY 1338.12 ;
  PIN conf_bin1[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  255.26 1337.76 255.46 1338.48 ;
    END
  END conf_bin1[0]
  PIN conf_bin1[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  253.34 13
