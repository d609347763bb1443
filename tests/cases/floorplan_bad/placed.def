# A floorplan that breaks the plan on purpose: 3:2 outline, SRAMs facing the wrong way without channels,
# pins on the wrong edges, no scan chains. make check-floorplan-bad shows check_floorplan failing on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150120 100170 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2701 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 2701 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_framer.u_bank0.u_ram fakeram_32x46 + FIXED ( 2160 40000 ) N ;
- u_framer.u_bank1.u_ram fakeram_32x46 + FIXED ( 2160 52000 ) N ;
- u_out_reorder.u_bank0.u_ram fakeram_32x46 + FIXED ( 70000 40000 ) N ;
END COMPONENTS
PINS 3 ;
- smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 150024 50028 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 90012 ) N ;
- eq_data[0] + NET eq_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 20028 ) N ;
END PINS
NETS 3 ;
- smp_data[0] ( PIN smp_data[0] ) ;
- clk_core ( PIN clk_core ) ;
- eq_data[0] ( PIN eq_data[0] ) ;
END NETS
END DESIGN
