VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 5 ;
- u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- hold1 HB4xp67_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- hold2 HB4xp67_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
NETS 3 ;
- clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE CLOCK ;
- net1 ( u_flop0 QN ) ( hold1 A ) ;
- net2 ( hold1 Y ) ( hold2 A ) ;
END NETS
END DESIGN
