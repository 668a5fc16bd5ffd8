# Abstract of the withdrawn shape, left in a kit that the release check must refuse
VERSION 5.7 ;
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 43.2 ;
END fakeram_256x64
END LIBRARY
