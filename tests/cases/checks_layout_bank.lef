VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fss_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 141.264 BY 96.12 ;
END fss_bank

END LIBRARY
