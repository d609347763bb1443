# A die with a macro, a well tap and a filler but no logic cell: the threshold-voltage picture must stop on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 3 ;
- u_framer.u_bank0.u_ram fakeram_32x46 + FIXED ( 5000 20000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
END COMPONENTS
END DESIGN
