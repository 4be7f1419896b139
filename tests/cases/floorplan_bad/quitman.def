VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quitman ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

ROW ROW_0 asap7sc7p5t 2160 12160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 12430 FS DO 400 BY 1 STEP 54 0 ;

COMPONENTS 1 ;
- u_corr_acc/u_bank0/u_macro fakeregfile_64x64 + FIXED ( 2160 12160 ) N ;
END COMPONENTS

PINS 3 ;
- bus_in_sample[0] + NET bus_in_sample[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 )
  + FIXED ( 30012 59904 ) N ;
- bus_out_sample[0] + NET bus_out_sample[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 )
  + FIXED ( 59904 20012 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -96 -12 ) ( 96 12 )
  + FIXED ( 96 30012 ) N ;
END PINS

NETS 3 ;
- bus_in_sample[0] ( PIN bus_in_sample[0] ) ;
- bus_out_sample[0] ( PIN bus_out_sample[0] ) ;
- core_clk ( PIN core_clk ) ;
END NETS

END DESIGN
