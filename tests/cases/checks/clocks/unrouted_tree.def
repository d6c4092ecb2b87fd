VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 3 ;
    - clkbuf_0_clk_root BUFx4_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_out BUFx2_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_root + NET clk_root + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5400 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2160 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10800 2160 ) N ;
END PINS
NETS 5 ;
    - clk_root ( PIN clk_root ) ( clkbuf_0_clk_root A ) + USE CLOCK ;
    - clk_root_tree ( clkbuf_0_clk_root Y ) ( u_flop CLK ) + USE CLOCK ;
    - d ( PIN d ) ( u_flop D ) + USE SIGNAL ;
    - state ( u_flop QN ) ( u_out A ) + USE SIGNAL ;
    - q ( u_out Y ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
