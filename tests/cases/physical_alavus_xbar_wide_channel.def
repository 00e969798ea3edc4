VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alavus_xbar ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 410830 274320 ) ;

COMPONENTS 4 ;
- u_quad_a_host lane_quad + FIXED ( 6080 4080 ) N ;
- u_quad_b_host lane_quad + FIXED ( 206440 4080 ) N ;
- u_quad_a_target lane_quad + FIXED ( 6080 171750 ) FS ;
- u_quad_b_target lane_quad + FIXED ( 196440 171750 ) FS ;
END COMPONENTS

END DESIGN
