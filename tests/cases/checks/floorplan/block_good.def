VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 site 10000 0 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_1 site 10000 1000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_2 site 10000 2000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_3 site 10000 3000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_4 site 10000 4000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_5 site 10000 5000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_6 site 10000 6000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_7 site 10000 7000 FS DO 10 BY 1 STEP 1000 0 ;
ROW ROW_8 site 10000 8000 N DO 10 BY 1 STEP 1000 0 ;
ROW ROW_9 site 10000 9000 FS DO 10 BY 1 STEP 1000 0 ;
COMPONENTS 7 ;
    - u_memory memory + FIXED ( 0 0 ) N ;
    - TAP_0 TAP + SOURCE DIST + FIXED ( 10000 0 ) N ;
    - TAP_1 TAP + SOURCE DIST + FIXED ( 10000 1000 ) FS ;
    - u_gate_0 GATE + PLACED ( 11000 0 ) N ;
    - u_gate_1 GATE + PLACED ( 13000 0 ) N ;
    - u_gate_2 GATE
      + PLACED ( 15000 0 ) N ;
    - FILL_0 FILL + SOURCE DIST + PLACED ( 19000 9000 ) FS ;
END COMPONENTS
END DESIGN
