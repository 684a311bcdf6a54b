VERSION 5.8 ;
MACRO views_case
  CLASS BLOCK ;
  SIZE 2.16 BY 2.16 ;
END views_case
END LIBRARY
