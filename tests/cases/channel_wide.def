VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 166374 560000 ) ;
COMPONENTS 8 ;
- u_slice0 iq_slice + FIXED ( 1080 414000 ) N ;
- u_slice1 iq_slice + FIXED ( 1080 277800 ) N ;
- u_slice2 iq_slice + FIXED ( 1080 141600 ) N ;
- u_slice3 iq_slice + FIXED ( 1080 5400 ) N ;
- u_slice4 iq_slice + FIXED ( 103194 414000 ) FN ;
- u_slice5 iq_slice + FIXED ( 103194 277800 ) FN ;
- u_slice6 iq_slice + FIXED ( 103194 141600 ) FN ;
- u_slice7 iq_slice + FIXED ( 103194 5400 ) FN ;
END COMPONENTS
END DESIGN
