VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
ROW ROW_0 site 10000 0 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_1 site 10000 1000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_2 site 10000 2000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_3 site 10000 3000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_4 site 10000 4000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_5 site 10000 5000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_6 site 10000 6000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_7 site 10000 7000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_8 site 10000 8000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_9 site 10000 9000 FS DO 20 BY 1 STEP 1000 0 ;
COMPONENTS 9 ;
    - u_memory memory + FIXED ( 0 0 ) N ;
    - TAP_0 TAP + SOURCE DIST + FIXED ( 10000 0 ) N ;
    - TAP_1 TAP + SOURCE DIST + FIXED ( 10000 1000 ) FS ;
    - u_wide_0 WIDE + PLACED ( 11000 0 ) N ;
    - u_wide_1 WIDE + PLACED ( 21000 0 ) N ;
    - u_wide_2 WIDE + PLACED ( 11000 1000 ) FS ;
    - u_wide_3 WIDE + PLACED ( 21000 1000 ) FS ;
    - u_wide_4 WIDE + PLACED ( 11000 2000 ) N ;
    - u_wide_5 WIDE + PLACED ( 21000 2000 ) N ;
END COMPONENTS
END DESIGN
