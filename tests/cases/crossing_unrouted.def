VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crossing_unrouted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 70000 ) ;
TRACKS Y 16 DO 1093 STEP 64 LAYER M6 ;
TRACKS X 12 DO 833 STEP 48 LAYER M6 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1458 STEP 48 LAYER M5 ;
COMPONENTS 2 ;
    - u_data0 fakeregfile_64x64 + FIXED ( 16000 4000 ) N ;
    - u_data2 fakeregfile_64x64 + FIXED ( 16000 36000 ) N ;
END COMPONENTS
PINS 2 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 20000 ) N ;
    - eg_dat_data[0] + NET eg_dat_data[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 20000 ) N ;
END PINS
NETS 2 ;
    - in_data[0] ( PIN in_data[0] ) ( u_data0 wdata_in[0] ) + USE SIGNAL ;
    - eg_dat_data[0] ( u_data2 rdata_out[0] ) ( PIN eg_dat_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
