VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lane_quad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 180.36 BY 90.18 ;
  SYMMETRY X Y ;
END lane_quad

END LIBRARY
