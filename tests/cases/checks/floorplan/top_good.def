VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 60000 ) ;
COMPONENTS 4 ;
    - u_lane\[0\] lane + FIXED ( 5000 40000 ) N ;
    - u_lane\[1\] lane + FIXED ( 5000 20000 ) N ;
    - u_lane\[2\] lane + FIXED ( 5000 0 ) N ;
    - u_memory memory + FIXED ( 18000 20000 ) N ;
END COMPONENTS
END DESIGN
