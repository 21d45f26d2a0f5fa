# A routed signal net that climbs to M8
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 100000 ) ;
VIAS 2 ;
    - via1_2_800_18_1_7_114_114 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 96 96  + ENCLOSURE 0 0 2 0  + ROWCOL 1 7  ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 2160 97470 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_store fakeram7_256x256 + FIXED ( 4320 5400 ) FN ;
    - u_table fakeram7_128x64 + FIXED ( 44280 5400 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 92000 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 70000 10000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - u_fast INVx1_ASAP7_75t_SL + PLACED ( 30000 20000 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 31000 10000 ) N ;
END COMPONENTS
PINS 7 ;
    - core0_rec_valid + NET core0_rec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 12 50000 ) N ;
    - core5_evt_ready + NET core5_evt_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 79988 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 40000 99988 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 42000 99988 ) N ;
    - pf_task_valid + NET pf_task_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 40000 12 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 42000 12 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 70200 ) ( 53800 70200 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 63900 70200 ) ( 77760 70200 )
      NEW M9 800 + SHAPE STRIPE ( 58860 2160 ) ( 58860 97740 )
      NEW M1 0 + SHAPE STRIPE ( 30000 70200 ) via1_2_800_18_1_7_114_114 ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u_inv A ) ( u_buf Y ) + USE SIGNAL
      + ROUTED M2 ( 20000 10000 ) ( 40000 * )
      NEW M3 ( 40000 10000 ) ( * 30000 0 )
      NEW M1 ( 20000 10000 ) VIA12
      NEW M2 ( 40000 10000 ) VIA23
      NEW M2 ( 40000 10000 ) RECT ( -23 -9 0 9 )
      NEW M3 ( 40000 30000 ) VIA34
      NEW M4 ( 40000 30000 ) VIA45_1_2_58_58
      NEW M5 ( 40000 30000 ) ( * 73000 )
      NEW M5 ( 40000 73000 ) VIA56
      NEW M6 ( 40000 73000 ) ( 70000 * )
      NEW M5 ( 58000 73000 ) VIA56
      NEW M6 ( 70000 73000 ) VIA67
      NEW M7 ( 70000 73000 ) ( * 90000 )
      NEW M7 ( 70000 90000 ) VIA78
      NEW M8 ( 70000 90000 ) ( 75000 * ) ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M5 TAPER ( 40000 99988 ) ( * 92000 )
      NEW M4 ( 40000 92000 ) ( 20000 * ) VIA34
      NEW M3 VIRTUAL ( 20000 92000 ) ( * 92100 ) ;
END NETS
END DESIGN
