# An M3 wire across the keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 1074 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_store sch_bstore + FIXED ( 10000 10000 ) N ;
    - u_map fakeram7_128x64 + FIXED ( 36000 8000 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 35000 5000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 1000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -350 -49000 ) ( 350 0 )
        + FIXED ( 5000 49000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -350 -49000 ) ( 350 0 )
        + FIXED ( 55000 49000 ) N ;
    - core0_rec_valid + NET core0_rec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 25000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 700 + SHAPE STRIPE ( 5000 1000 ) ( 5000 49000 )
      NEW M9 700 + SHAPE STRIPE ( 15000 8500 ) ( 15000 35500 )
      NEW M9 700 + SHAPE STRIPE ( 25000 8500 ) ( 25000 35500 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 59000 1000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 700 + SHAPE STRIPE ( 55000 1000 ) ( 55000 49000 )
      NEW M9 700 + SHAPE STRIPE ( 20000 8500 ) ( 20000 22000 )
      NEW M9 700 + SHAPE STRIPE ( 20000 21000 ) ( 20000 35500 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 1270 ) ( 59000 1270 ) ;
END SPECIALNETS
NETS 2 ;
    - core0_rec_valid ( PIN core0_rec_valid ) ( u_buf A ) + USE SIGNAL
      + ROUTED M4 ( 12 25000 ) ( 4000 * )
      NEW M4 ( 4000 25000 ) VIA45
      NEW M5 ( 4000 25000 ) ( * 5100 )
      NEW M4 ( 4000 5100 ) VIA45
      NEW M4 ( 4000 5100 ) ( 35100 * ) ;
    - _000001_ ( u_buf Y ) ( u_store queue_entry[0] ) + USE SIGNAL
      + ROUTED M2 ( 35200 5100 ) ( 36000 * )
      NEW M2 ( 36000 5100 ) VIA23
      NEW M3 ( 36000 5100 ) ( * 6000 )
      NEW M3 ( 44000 30000 ) ( * 39000 ) ;
END NETS
END DESIGN
