VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 6 ;
- u_inverter0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- u_inverter1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_inverter2 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
