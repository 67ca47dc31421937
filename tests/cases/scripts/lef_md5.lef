VERSION 5.8 ;
MACRO limay_pce
  CLASS BLOCK ;
  SIZE 212.544 BY 177.12 ;
END limay_pce
END LIBRARY
