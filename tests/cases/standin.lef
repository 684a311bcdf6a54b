VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO STANDIN_LOGIC
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 54.0 BY 2.7 ;
END STANDIN_LOGIC

END LIBRARY
