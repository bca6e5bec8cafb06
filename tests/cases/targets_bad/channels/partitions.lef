VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tsf_slice
  CLASS BLOCK ;
  SIZE 172.8 BY 159.84 ;
END tsf_slice

MACRO tsf_fabric
  CLASS BLOCK ;
  SIZE 241.056 BY 48.6 ;
END tsf_fabric

END LIBRARY
