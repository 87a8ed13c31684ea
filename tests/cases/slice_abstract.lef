VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO iq_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 62.1 BY 124.2 ;
END iq_slice
END LIBRARY
