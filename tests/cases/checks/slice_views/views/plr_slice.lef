VERSION 5.8 ;
MACRO plr_slice
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END plr_slice
END LIBRARY
