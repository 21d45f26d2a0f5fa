# A scan chain whose last flop drives nothing toward scan_out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 2160 97470 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 80000 ) N ;
    - u_store fakeram7_256x256 + FIXED ( 4320 5400 ) FN ;
    - u_table fakeram7_128x64 + FIXED ( 44280 5400 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 92000 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 70000 10000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 9 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 44000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 46000 12 ) N ;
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
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan_flop SI ) + USE SIGNAL ;
    - q ( u_scan_flop QN ) ( u_inv A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
