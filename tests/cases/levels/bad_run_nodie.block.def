# No die area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sch_bstore ;
UNITS DISTANCE MICRONS 1000 ;
ROW ROW_0 asap7sc7p5t 500 540 N DO 351 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_cell INVx1_ASAP7_75t_R + PLACED ( 5000 5130 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 8100 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 500 540 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -350 -24000 ) ( 350 0 )
        + FIXED ( 5000 24000 ) N
      + PORT
        + LAYER M9 ( -350 -24000 ) ( 350 0 )
        + FIXED ( 15000 24000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -350 -24000 ) ( 350 0 )
        + FIXED ( 10000 24000 ) N ;
    - queue_entry[0] + NET queue_entry[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 15000 ) N ;
    - queue_push[3] + NET queue_push[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 14000 ) N ;
    - queue_entry[1220] + NET queue_entry[1220] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 19988 15000 ) N ;
    - queue_credit[4] + NET queue_credit[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + FIXED ( 19984 14000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 23958 ) N ;
    - set_open[0] + NET set_open[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 10576 23965 ) N ;
    - task_valid + NET task_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 9424 35 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 700 + SHAPE STRIPE ( 5000 0 ) ( 5000 24000 )
      NEW M9 700 + SHAPE STRIPE ( 15000 0 ) ( 15000 24000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 500 540 ) ( 19500 540 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 700 + SHAPE STRIPE ( 10000 0 ) ( 10000 24000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 500 810 ) ( 19500 810 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u_cell Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 5100 5200 ) ( 8100 * )
      NEW M2 ( 8100 5200 ) VIA23
      NEW M3 ( 8100 5200 ) ( * 8200 ) ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M5 ( 10000 23958 ) ( * 12000 )
      NEW M4 ( 10000 12000 ) ( 8200 * ) VIA45 ;
END NETS
END DESIGN
