VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofdr_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 unithd 20240 21760 N DO 3173 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 975520 FS DO 3173 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
- u_window_table sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 520240 21760 ) N ;
- u_chirp_table sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 20240 500000 ) FS ;
END COMPONENTS
PINS 2 ;
- smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + PLACED ( 1000 500140 ) N ;
- spec_valid + NET spec_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER met2 ( -70 -1000 ) ( 70 1000 ) + PLACED ( 750030 1000 ) N ;
END PINS
NETS 2 ;
- smp_clk ( PIN smp_clk ) ;
- spec_valid ( PIN spec_valid ) ;
END NETS
END DESIGN
