# Two placed inverters, one of them from the kit's SRAM threshold-voltage library, whose suffix is neither SLVT,
# LVT nor RVT: the threshold-voltage picture must stop on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
COMPONENTS 2 ;
- u_regs.inverter_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_regs.inverter_1 INVx1_ASAP7_75t_SRAM + PLACED ( 1242 1080 ) N ;
END COMPONENTS
END DESIGN
