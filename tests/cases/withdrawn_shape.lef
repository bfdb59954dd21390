VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hst_bank_1024x32
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 685.49 BY 385.37 ;
  SYMMETRY X Y R90 ;
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A_CLK
END hst_bank_1024x32

END LIBRARY
