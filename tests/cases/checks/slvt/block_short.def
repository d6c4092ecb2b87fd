VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 13 ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - u_and_2 AND2x2_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - u_inv_0 INVx2_ASAP7_75t_R + PLACED ( 1000 2160 ) FS ;
    - u_inv_1 INVx2_ASAP7_75t_R + PLACED ( 2000 2160 ) FS ;
    - u_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;
    - u_buf_1 BUFx4_ASAP7_75t_R + PLACED ( 4000 2160 ) FS ;
    - u_xor_0 XOR2x2_ASAP7_75t_R
      + PLACED ( 5000 2160 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 2160 ) FS ;
END COMPONENTS
END DESIGN
