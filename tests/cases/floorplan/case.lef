VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 30 ;
END case_partition

MACRO case_memory
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4 BY 10 ;
END case_memory

END LIBRARY
