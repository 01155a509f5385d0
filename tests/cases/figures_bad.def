VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN figures_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - inv_a INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - inv_b INVx1_ASAP7_75t_SL + PLACED ( 3000 1350 ) FS ;
    - buf_a BUFx2_ASAP7_75t_R + PLACED ( 4000 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 20000 500 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 10000 0 ) ( 14000 10000 ) ;
END BLOCKAGES
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL
      + ROUTED M2 ( 0 500 ) ( 1000 * ) ;
    - link ( flop_a QN ) ( inv_a A ) ( flop_b SI ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M7 ( 2000 1200 ) ( 15000 * ) ;
    - scan_out[0] ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M2 ( 15000 1200 ) ( 20000 * ) ;
    - func ( inv_a Y ) ( inv_b A ) ( buf_a A ) ( flop_a D ) ( flop_b D ) + USE SIGNAL
      + ROUTED M2 ( 2000 1200 ) ( 4000 * ) ;
END NETS
END DESIGN
