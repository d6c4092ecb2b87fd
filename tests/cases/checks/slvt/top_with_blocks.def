VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 10 ;
    - u_block\[0\] block + FIXED ( 0 0 ) N ;
    - u_block\[1\] block + FIXED ( 20000 0 ) N ;
    - u_sram fakeregfile_64x64 + FIXED ( 0 20000 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 12960 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2000 12960 ) N ;
    - u_or_0 OR2x2_ASAP7_75t_R + PLACED ( 3000 12960 ) N ;
    - u_or_1 OR2x2_ASAP7_75t_R + PLACED ( 4000 12960 ) N ;
    - u_or_2 OR2x2_ASAP7_75t_R + PLACED ( 5000 12960 ) N ;
    - u_or_3 OR2x2_ASAP7_75t_R + PLACED ( 6000 12960 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 12960 ) N ;
END COMPONENTS
END DESIGN
