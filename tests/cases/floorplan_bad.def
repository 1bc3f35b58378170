VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rha ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 85050 ) ;
ROW ROW_0 asap7sc7p5t 0 50220 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 60000 0 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_core.u_bank0.u_sram.u_ram fakeram_256x64 + FIXED ( 10000 0 ) FN ;
    - u_core.u_bank1.u_sram.u_ram fakeram_256x64 + FIXED ( 30000 2000 ) S ;
    - intruder INVx1_ASAP7_75t_R + PLACED ( 27000 10000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 50000 60000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 52000 60000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 54000 60000 ) N ;
    - flop_d SDFHx1_ASAP7_75t_R + PLACED ( 56000 60000 ) N ;
    - flop_e DFFHQNx1_ASAP7_75t_R + PLACED ( 58000 60000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 42512 ) N ;
    - rxclk0 + NET rxclk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12540 85008 ) N ;
    - lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12540 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 37548 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 36540 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 36012 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 24540 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 24012 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 400 + SHAPE STRIPE ( 0 1000 ) ( 100000 1000 ) ;
END SPECIALNETS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( flop_a CLK ) ( flop_e CLK ) + USE SIGNAL ;
    - rxclk0 ( PIN rxclk0 ) ( flop_b CLK ) ( flop_c CLK ) ( flop_d CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) ( flop_d SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - a_q ( flop_a QN ) ( flop_b SI ) ( flop_c D ) + USE SIGNAL ;
    - b_q ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( flop_d SI ) + USE SIGNAL ;
    - d_q ( flop_d QN ) ( flop_c SI ) + USE SIGNAL ;
    - c_q ( flop_c QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
END NETS
END DESIGN
