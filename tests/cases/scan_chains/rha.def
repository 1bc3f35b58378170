VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rha ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 106 ;
    - clk_core_buffer BUFx4_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_lane0_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 2080 0 ) N ;
    - u_lane1_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 3160 0 ) N ;
    - u_lane2_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 4240 0 ) N ;
    - u_lane3_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 5320 0 ) N ;
    - core0_0 SDFHx1_ASAP7_75t_R + PLACED ( 6400 0 ) N ;
    - core0_1 SDFHx1_ASAP7_75t_R + PLACED ( 7480 0 ) N ;
    - chain0_hold HB1xp67_ASAP7_75t_R + PLACED ( 8560 0 ) N ;
    - core0_2 SDFHx1_ASAP7_75t_R + PLACED ( 9640 0 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_R + PLACED ( 10720 0 ) N ;
    - lane0_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 11800 0 ) N ;
    - lane0_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 12880 0 ) N ;
    - scan_lockup_0_1 DLLx1_ASAP7_75t_R + PLACED ( 13960 0 ) N ;
    - core0_3 SDFHx1_ASAP7_75t_R + PLACED ( 15040 0 ) N ;
    - core0_4 SDFHx1_ASAP7_75t_R + PLACED ( 16120 0 ) N ;
    - core1_0 SDFHx1_ASAP7_75t_R + PLACED ( 17200 0 ) N ;
    - core1_1 SDFHx1_ASAP7_75t_R + PLACED ( 18280 0 ) N ;
    - core1_2 SDFHx1_ASAP7_75t_R + PLACED ( 19360 0 ) N ;
    - scan_lockup_1_0 DLLx1_ASAP7_75t_R + PLACED ( 20440 0 ) N ;
    - chain1_hold HB1xp67_ASAP7_75t_R + PLACED ( 21520 0 ) N ;
    - lane0_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 22600 0 ) N ;
    - lane0_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 23680 0 ) N ;
    - scan_lockup_1_1 DLLx1_ASAP7_75t_R + PLACED ( 24760 0 ) N ;
    - core1_3 SDFHx1_ASAP7_75t_R + PLACED ( 25840 0 ) N ;
    - core1_4 SDFHx1_ASAP7_75t_R + PLACED ( 26920 0 ) N ;
    - core2_0 SDFHx1_ASAP7_75t_R + PLACED ( 28000 0 ) N ;
    - core2_1 SDFHx1_ASAP7_75t_R + PLACED ( 29080 0 ) N ;
    - core2_2 SDFHx1_ASAP7_75t_R + PLACED ( 30160 0 ) N ;
    - scan_lockup_2_0 DLLx1_ASAP7_75t_R + PLACED ( 31240 0 ) N ;
    - lane1_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 32320 0 ) N ;
    - lane1_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - scan_lockup_2_1 DLLx1_ASAP7_75t_R + PLACED ( 2080 270 ) N ;
    - core2_3 SDFHx1_ASAP7_75t_R + PLACED ( 3160 270 ) N ;
    - core2_4 SDFHx1_ASAP7_75t_R + PLACED ( 4240 270 ) N ;
    - core3_0 SDFHx1_ASAP7_75t_R + PLACED ( 5320 270 ) N ;
    - core3_1 SDFHx1_ASAP7_75t_R + PLACED ( 6400 270 ) N ;
    - core3_2 SDFHx1_ASAP7_75t_R + PLACED ( 7480 270 ) N ;
    - scan_lockup_3_0 DLLx1_ASAP7_75t_R + PLACED ( 8560 270 ) N ;
    - lane1_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 9640 270 ) N ;
    - lane1_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 10720 270 ) N ;
    - scan_lockup_3_1 DLLx1_ASAP7_75t_R + PLACED ( 11800 270 ) N ;
    - core3_3 SDFHx1_ASAP7_75t_R + PLACED ( 12880 270 ) N ;
    - core3_4 SDFHx1_ASAP7_75t_R + PLACED ( 13960 270 ) N ;
    - chain3_inverter INVx1_ASAP7_75t_R + PLACED ( 15040 270 ) N ;
    - core4_0 SDFHx1_ASAP7_75t_R + PLACED ( 16120 270 ) N ;
    - core4_1 SDFHx1_ASAP7_75t_R + PLACED ( 17200 270 ) N ;
    - core4_2 SDFHx1_ASAP7_75t_R + PLACED ( 18280 270 ) N ;
    - scan_lockup_4_0 DLLx1_ASAP7_75t_R + PLACED ( 19360 270 ) N ;
    - lane2_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 20440 270 ) N ;
    - lane2_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 21520 270 ) N ;
    - scan_lockup_4_1 DLLx1_ASAP7_75t_R + PLACED ( 22600 270 ) N ;
    - core4_3 SDFHx1_ASAP7_75t_R + PLACED ( 23680 270 ) N ;
    - core4_4 SDFHx1_ASAP7_75t_R + PLACED ( 24760 270 ) N ;
    - core5_0 SDFHx1_ASAP7_75t_R + PLACED ( 25840 270 ) N ;
    - core5_1 SDFHx1_ASAP7_75t_R + PLACED ( 26920 270 ) N ;
    - core5_2 SDFHx1_ASAP7_75t_R + PLACED ( 28000 270 ) N ;
    - scan_lockup_5_0 DLLx1_ASAP7_75t_R + PLACED ( 29080 270 ) N ;
    - lane2_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 30160 270 ) N ;
    - lane2_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 31240 270 ) N ;
    - scan_lockup_5_1 DLLx1_ASAP7_75t_R + PLACED ( 32320 270 ) N ;
    - core5_3 SDFHx1_ASAP7_75t_R + PLACED ( 1000 540 ) N ;
    - core5_4 SDFHx1_ASAP7_75t_R + PLACED ( 2080 540 ) N ;
    - core6_0 SDFHx1_ASAP7_75t_R + PLACED ( 3160 540 ) N ;
    - core6_1 SDFHx1_ASAP7_75t_R + PLACED ( 4240 540 ) N ;
    - core6_2 SDFHx1_ASAP7_75t_R + PLACED ( 5320 540 ) N ;
    - scan_lockup_6_0 DLLx1_ASAP7_75t_R + PLACED ( 6400 540 ) N ;
    - lane3_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 7480 540 ) N ;
    - lane3_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 8560 540 ) N ;
    - scan_lockup_6_1 DLLx1_ASAP7_75t_R + PLACED ( 9640 540 ) N ;
    - core6_3 SDFHx1_ASAP7_75t_R + PLACED ( 10720 540 ) N ;
    - core6_4 SDFHx1_ASAP7_75t_R + PLACED ( 11800 540 ) N ;
    - core7_0 SDFHx1_ASAP7_75t_R + PLACED ( 12880 540 ) N ;
    - core7_1 SDFHx1_ASAP7_75t_R + PLACED ( 13960 540 ) N ;
    - core7_2 SDFHx1_ASAP7_75t_R + PLACED ( 15040 540 ) N ;
    - scan_lockup_7_0 DLLx1_ASAP7_75t_R + PLACED ( 16120 540 ) N ;
    - lane3_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 17200 540 ) N ;
    - lane3_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 18280 540 ) N ;
    - scan_lockup_7_1 DLLx1_ASAP7_75t_R + PLACED ( 19360 540 ) N ;
    - core7_3 SDFHx1_ASAP7_75t_R + PLACED ( 20440 540 ) N ;
    - core7_4 SDFHx1_ASAP7_75t_R + PLACED ( 21520 540 ) N ;
    - lane0_0 SDFHx1_ASAP7_75t_R + PLACED ( 22600 540 ) N ;
    - lane0_1 SDFHx1_ASAP7_75t_R + PLACED ( 23680 540 ) N ;
    - lane0_2 SDFHx1_ASAP7_75t_R + PLACED ( 24760 540 ) N ;
    - lane0_3 SDFHx1_ASAP7_75t_R + PLACED ( 25840 540 ) N ;
    - lane0_4 SDFHx1_ASAP7_75t_R + PLACED ( 26920 540 ) N ;
    - lane0_5 SDFHx1_ASAP7_75t_R + PLACED ( 28000 540 ) N ;
    - lane1_0 SDFHx1_ASAP7_75t_R + PLACED ( 29080 540 ) N ;
    - lane1_1 SDFHx1_ASAP7_75t_R + PLACED ( 30160 540 ) N ;
    - lane1_2 SDFHx1_ASAP7_75t_R + PLACED ( 31240 540 ) N ;
    - lane1_3 SDFHx1_ASAP7_75t_R + PLACED ( 32320 540 ) N ;
    - lane1_4 SDFHx1_ASAP7_75t_R + PLACED ( 1000 810 ) N ;
    - lane1_5 SDFHx1_ASAP7_75t_R + PLACED ( 2080 810 ) N ;
    - lane2_0 SDFHx1_ASAP7_75t_R + PLACED ( 3160 810 ) N ;
    - lane2_1 SDFHx1_ASAP7_75t_R + PLACED ( 4240 810 ) N ;
    - lane2_2 SDFHx1_ASAP7_75t_R + PLACED ( 5320 810 ) N ;
    - lane2_3 SDFHx1_ASAP7_75t_R + PLACED ( 6400 810 ) N ;
    - lane2_4 SDFHx1_ASAP7_75t_R + PLACED ( 7480 810 ) N ;
    - lane2_5 SDFHx1_ASAP7_75t_R + PLACED ( 8560 810 ) N ;
    - lane3_0 SDFHx1_ASAP7_75t_R + PLACED ( 9640 810 ) N ;
    - lane3_1 SDFHx1_ASAP7_75t_R + PLACED ( 10720 810 ) N ;
    - lane3_2 SDFHx1_ASAP7_75t_R + PLACED ( 11800 810 ) N ;
    - lane3_3 SDFHx1_ASAP7_75t_R + PLACED ( 12880 810 ) N ;
    - lane3_4 SDFHx1_ASAP7_75t_R + PLACED ( 13960 810 ) N ;
    - lane3_5 SDFHx1_ASAP7_75t_R + PLACED ( 15040 810 ) N ;
    - spare_west_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 16120 810 ) N ;
    - spare_west_ff_clk_core_0 SDFHx1_ASAP7_75t_R + PLACED ( 17200 810 ) N ;
END COMPONENTS
PINS 30 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 300 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 570 ) E ;
    - rxclk0 + NET rxclk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 840 ) E ;
    - rxclk1 + NET rxclk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 1110 ) E ;
    - rxclk2 + NET rxclk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 1380 ) E ;
    - rxclk3 + NET rxclk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 1650 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 1920 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 2190 ) E ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 2460 ) E ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 2730 ) E ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 3000 ) E ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 3270 ) E ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 3540 ) E ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 3810 ) E ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 4080 ) E ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 4350 ) E ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 4620 ) E ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 4890 ) E ;
    - scan_out[0] + NET core0_4_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 5160 ) E ;
    - scan_out[1] + NET core1_4_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 5430 ) E ;
    - scan_out[2] + NET core2_4_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 5700 ) E ;
    - scan_out[3] + NET chain3_inverted + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 5970 ) E ;
    - scan_out[4] + NET core4_4_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 6240 ) E ;
    - scan_out[5] + NET core5_4_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 6510 ) E ;
    - scan_out[6] + NET core6_4_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 6780 ) E ;
    - scan_out[7] + NET core7_4_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 7050 ) E ;
    - scan_out[8] + NET lane0_5_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 7320 ) E ;
    - scan_out[9] + NET lane1_5_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 7590 ) E ;
    - scan_out[10] + NET lane2_5_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 7860 ) E ;
    - scan_out[11] + NET lane3_5_qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + PLACED ( 35 8130 ) E ;
END PINS
NETS 123 ;
    - clk_core ( PIN clk_core ) ( clk_core_buffer A ) + USE SIGNAL ;
    - clk_core_tree ( clk_core_buffer Y ) ( core0_0 CLK ) ( core0_1 CLK ) ( core0_2 CLK ) ( scan_lockup_0_0 CLK ) ( core0_3 CLK ) ( core0_4 CLK ) ( core1_0 CLK ) ( core1_1 CLK ) ( core1_2 CLK ) ( scan_lockup_1_0 CLK ) ( core1_3 CLK ) ( core1_4 CLK ) ( core2_0 CLK ) ( core2_1 CLK ) ( core2_2 CLK ) ( scan_lockup_2_0 CLK ) ( core2_3 CLK ) ( core2_4 CLK ) ( core3_0 CLK ) ( core3_1 CLK ) ( core3_2 CLK ) ( scan_lockup_3_0 CLK ) ( core3_3 CLK ) ( core3_4 CLK ) ( core4_0 CLK ) ( core4_1 CLK ) ( core4_2 CLK ) ( scan_lockup_4_0 CLK ) ( core4_3 CLK ) ( core4_4 CLK ) ( core5_0 CLK ) ( core5_1 CLK ) ( core5_2 CLK ) ( scan_lockup_5_0 CLK ) ( core5_3 CLK ) ( core5_4 CLK ) ( core6_0 CLK ) ( core6_1 CLK ) ( core6_2 CLK ) ( scan_lockup_6_0 CLK ) ( core6_3 CLK ) ( core6_4 CLK ) ( core7_0 CLK ) ( core7_1 CLK ) ( core7_2 CLK ) ( scan_lockup_7_0 CLK ) ( core7_3 CLK ) ( core7_4 CLK ) + USE SIGNAL ;
    - rxclk0 ( PIN rxclk0 ) ( u_lane0_clock_gate CLK ) + USE SIGNAL ;
    - rxclk0_gated ( u_lane0_clock_gate GCLK ) ( lane0_0_0 CLK ) ( lane0_0_1 CLK ) ( scan_lockup_0_1 CLK ) ( lane0_1_0 CLK ) ( lane0_1_1 CLK ) ( scan_lockup_1_1 CLK ) ( lane0_0 CLK ) ( lane0_1 CLK ) ( lane0_2 CLK ) ( lane0_3 CLK ) ( lane0_4 CLK ) ( lane0_5 CLK ) + USE SIGNAL ;
    - scan_en ( u_lane0_clock_gate ENA ) ( u_lane0_clock_gate SE ) ( u_lane1_clock_gate ENA ) ( u_lane1_clock_gate SE ) ( u_lane2_clock_gate ENA ) ( u_lane2_clock_gate SE ) ( u_lane3_clock_gate ENA ) ( u_lane3_clock_gate SE ) ( PIN scan_en ) ( core0_0 SE ) ( core0_1 SE ) ( core0_2 SE ) ( lane0_0_0 SE ) ( lane0_0_1 SE ) ( core0_3 SE ) ( core0_4 SE ) ( core1_0 SE ) ( core1_1 SE ) ( core1_2 SE ) ( lane0_1_0 SE ) ( lane0_1_1 SE ) ( core1_3 SE ) ( core1_4 SE ) ( core2_0 SE ) ( core2_1 SE ) ( core2_2 SE ) ( lane1_2_0 SE ) ( lane1_2_1 SE ) ( core2_3 SE ) ( core2_4 SE ) ( core3_0 SE ) ( core3_1 SE ) ( core3_2 SE ) ( lane1_3_0 SE ) ( lane1_3_1 SE ) ( core3_3 SE ) ( core3_4 SE ) ( core4_0 SE ) ( core4_1 SE ) ( core4_2 SE ) ( lane2_4_0 SE ) ( lane2_4_1 SE ) ( core4_3 SE ) ( core4_4 SE ) ( core5_0 SE ) ( core5_1 SE ) ( core5_2 SE ) ( lane2_5_0 SE ) ( lane2_5_1 SE ) ( core5_3 SE ) ( core5_4 SE ) ( core6_0 SE ) ( core6_1 SE ) ( core6_2 SE ) ( lane3_6_0 SE ) ( lane3_6_1 SE ) ( core6_3 SE ) ( core6_4 SE ) ( core7_0 SE ) ( core7_1 SE ) ( core7_2 SE ) ( lane3_7_0 SE ) ( lane3_7_1 SE ) ( core7_3 SE ) ( core7_4 SE ) ( lane0_0 SE ) ( lane0_1 SE ) ( lane0_2 SE ) ( lane0_3 SE ) ( lane0_4 SE ) ( lane0_5 SE ) ( lane1_0 SE ) ( lane1_1 SE ) ( lane1_2 SE ) ( lane1_3 SE ) ( lane1_4 SE ) ( lane1_5 SE ) ( lane2_0 SE ) ( lane2_1 SE ) ( lane2_2 SE ) ( lane2_3 SE ) ( lane2_4 SE ) ( lane2_5 SE ) ( lane3_0 SE ) ( lane3_1 SE ) ( lane3_2 SE ) ( lane3_3 SE ) ( lane3_4 SE ) ( lane3_5 SE ) + USE SIGNAL ;
    - rxclk1 ( PIN rxclk1 ) ( u_lane1_clock_gate CLK ) + USE SIGNAL ;
    - rxclk1_gated ( u_lane1_clock_gate GCLK ) ( lane1_2_0 CLK ) ( lane1_2_1 CLK ) ( scan_lockup_2_1 CLK ) ( lane1_3_0 CLK ) ( lane1_3_1 CLK ) ( scan_lockup_3_1 CLK ) ( lane1_0 CLK ) ( lane1_1 CLK ) ( lane1_2 CLK ) ( lane1_3 CLK ) ( lane1_4 CLK ) ( lane1_5 CLK ) + USE SIGNAL ;
    - rxclk2 ( PIN rxclk2 ) ( u_lane2_clock_gate CLK ) + USE SIGNAL ;
    - rxclk2_gated ( u_lane2_clock_gate GCLK ) ( lane2_4_0 CLK ) ( lane2_4_1 CLK ) ( scan_lockup_4_1 CLK ) ( lane2_5_0 CLK ) ( lane2_5_1 CLK ) ( scan_lockup_5_1 CLK ) ( lane2_0 CLK ) ( lane2_1 CLK ) ( lane2_2 CLK ) ( lane2_3 CLK ) ( lane2_4 CLK ) ( lane2_5 CLK ) + USE SIGNAL ;
    - rxclk3 ( PIN rxclk3 ) ( u_lane3_clock_gate CLK ) + USE SIGNAL ;
    - rxclk3_gated ( u_lane3_clock_gate GCLK ) ( lane3_6_0 CLK ) ( lane3_6_1 CLK ) ( scan_lockup_6_1 CLK ) ( lane3_7_0 CLK ) ( lane3_7_1 CLK ) ( scan_lockup_7_1 CLK ) ( lane3_0 CLK ) ( lane3_1 CLK ) ( lane3_2 CLK ) ( lane3_3 CLK ) ( lane3_4 CLK ) ( lane3_5 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core0_0 SI ) + USE SIGNAL ;
    - core0_0_qn ( core0_0 QN ) ( core0_1 SI ) + USE SIGNAL ;
    - core0_1_qn ( core0_1 QN ) ( chain0_hold A ) + USE SIGNAL ;
    - chain0_hold_y ( chain0_hold Y ) ( core0_2 SI ) + USE SIGNAL ;
    - core0_2_qn ( core0_2 QN ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( lane0_0_0 SI ) + USE SIGNAL ;
    - lane0_0_0_qn ( lane0_0_0 QN ) ( lane0_0_1 SI ) + USE SIGNAL ;
    - lane0_0_1_qn ( lane0_0_1 QN ) ( scan_lockup_0_1 D ) + USE SIGNAL ;
    - scan_lockup_0_1_q ( scan_lockup_0_1 Q ) ( core0_3 SI ) + USE SIGNAL ;
    - core0_3_qn ( core0_3 QN ) ( core0_4 SI ) + USE SIGNAL ;
    - core0_4_qn ( core0_4 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( core1_0 SI ) + USE SIGNAL ;
    - core1_0_qn ( core1_0 QN ) ( core1_1 SI ) + USE SIGNAL ;
    - core1_1_qn ( core1_1 QN ) ( core1_2 SI ) + USE SIGNAL ;
    - core1_2_qn ( core1_2 QN ) ( scan_lockup_1_0 D ) + USE SIGNAL ;
    - scan_lockup_1_0_q ( scan_lockup_1_0 Q ) ( chain1_hold A ) + USE SIGNAL ;
    - chain1_hold_y ( chain1_hold Y ) ( lane0_1_0 SI ) + USE SIGNAL ;
    - lane0_1_0_qn ( lane0_1_0 QN ) ( lane0_1_1 SI ) + USE SIGNAL ;
    - lane0_1_1_qn ( lane0_1_1 QN ) ( scan_lockup_1_1 D ) + USE SIGNAL ;
    - scan_lockup_1_1_q ( scan_lockup_1_1 Q ) ( core1_3 SI ) + USE SIGNAL ;
    - core1_3_qn ( core1_3 QN ) ( core1_4 SI ) + USE SIGNAL ;
    - core1_4_qn ( core1_4 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( core2_0 SI ) + USE SIGNAL ;
    - core2_0_qn ( core2_0 QN ) ( core2_1 SI ) + USE SIGNAL ;
    - core2_1_qn ( core2_1 QN ) ( core2_2 SI ) + USE SIGNAL ;
    - core2_2_qn ( core2_2 QN ) ( scan_lockup_2_0 D ) + USE SIGNAL ;
    - scan_lockup_2_0_q ( scan_lockup_2_0 Q ) ( lane1_2_0 SI ) + USE SIGNAL ;
    - lane1_2_0_qn ( lane1_2_0 QN ) ( lane1_2_1 SI ) + USE SIGNAL ;
    - lane1_2_1_qn ( lane1_2_1 QN ) ( scan_lockup_2_1 D ) + USE SIGNAL ;
    - scan_lockup_2_1_q ( scan_lockup_2_1 Q ) ( core2_3 SI ) + USE SIGNAL ;
    - core2_3_qn ( core2_3 QN ) ( core2_4 SI ) + USE SIGNAL ;
    - core2_4_qn ( core2_4 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( core3_0 SI ) + USE SIGNAL ;
    - core3_0_qn ( core3_0 QN ) ( core3_1 SI ) + USE SIGNAL ;
    - core3_1_qn ( core3_1 QN ) ( core3_2 SI ) + USE SIGNAL ;
    - core3_2_qn ( core3_2 QN ) ( scan_lockup_3_0 D ) + USE SIGNAL ;
    - scan_lockup_3_0_q ( scan_lockup_3_0 Q ) ( lane1_3_0 SI ) + USE SIGNAL ;
    - lane1_3_0_qn ( lane1_3_0 QN ) ( lane1_3_1 SI ) + USE SIGNAL ;
    - lane1_3_1_qn ( lane1_3_1 QN ) ( scan_lockup_3_1 D ) + USE SIGNAL ;
    - scan_lockup_3_1_q ( scan_lockup_3_1 Q ) ( core3_3 SI ) + USE SIGNAL ;
    - core3_3_qn ( core3_3 QN ) ( core3_4 SI ) + USE SIGNAL ;
    - core3_4_qn ( core3_4 QN ) ( chain3_inverter A ) + USE SIGNAL ;
    - chain3_inverted ( chain3_inverter Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( core4_0 SI ) + USE SIGNAL ;
    - core4_0_qn ( core4_0 QN ) ( core4_1 SI ) + USE SIGNAL ;
    - core4_1_qn ( core4_1 QN ) ( core4_2 SI ) + USE SIGNAL ;
    - core4_2_qn ( core4_2 QN ) ( scan_lockup_4_0 D ) + USE SIGNAL ;
    - scan_lockup_4_0_q ( scan_lockup_4_0 Q ) ( lane2_4_0 SI ) + USE SIGNAL ;
    - lane2_4_0_qn ( lane2_4_0 QN ) ( lane2_4_1 SI ) + USE SIGNAL ;
    - lane2_4_1_qn ( lane2_4_1 QN ) ( scan_lockup_4_1 D ) + USE SIGNAL ;
    - scan_lockup_4_1_q ( scan_lockup_4_1 Q ) ( core4_3 SI ) + USE SIGNAL ;
    - core4_3_qn ( core4_3 QN ) ( core4_4 SI ) + USE SIGNAL ;
    - core4_4_qn ( core4_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( core5_0 SI ) + USE SIGNAL ;
    - core5_0_qn ( core5_0 QN ) ( core5_1 SI ) + USE SIGNAL ;
    - core5_1_qn ( core5_1 QN ) ( core5_2 SI ) + USE SIGNAL ;
    - core5_2_qn ( core5_2 QN ) ( scan_lockup_5_0 D ) + USE SIGNAL ;
    - scan_lockup_5_0_q ( scan_lockup_5_0 Q ) ( lane2_5_0 SI ) + USE SIGNAL ;
    - lane2_5_0_qn ( lane2_5_0 QN ) ( lane2_5_1 SI ) + USE SIGNAL ;
    - lane2_5_1_qn ( lane2_5_1 QN ) ( scan_lockup_5_1 D ) + USE SIGNAL ;
    - scan_lockup_5_1_q ( scan_lockup_5_1 Q ) ( core5_3 SI ) + USE SIGNAL ;
    - core5_3_qn ( core5_3 QN ) ( core5_4 SI ) + USE SIGNAL ;
    - core5_4_qn ( core5_4 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( core6_0 SI ) + USE SIGNAL ;
    - core6_0_qn ( core6_0 QN ) ( core6_1 SI ) + USE SIGNAL ;
    - core6_1_qn ( core6_1 QN ) ( core6_2 SI ) + USE SIGNAL ;
    - core6_2_qn ( core6_2 QN ) ( scan_lockup_6_0 D ) + USE SIGNAL ;
    - scan_lockup_6_0_q ( scan_lockup_6_0 Q ) ( lane3_6_0 SI ) + USE SIGNAL ;
    - lane3_6_0_qn ( lane3_6_0 QN ) ( lane3_6_1 SI ) + USE SIGNAL ;
    - lane3_6_1_qn ( lane3_6_1 QN ) ( scan_lockup_6_1 D ) + USE SIGNAL ;
    - scan_lockup_6_1_q ( scan_lockup_6_1 Q ) ( core6_3 SI ) + USE SIGNAL ;
    - core6_3_qn ( core6_3 QN ) ( core6_4 SI ) + USE SIGNAL ;
    - core6_4_qn ( core6_4 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( core7_0 SI ) + USE SIGNAL ;
    - core7_0_qn ( core7_0 QN ) ( core7_1 SI ) + USE SIGNAL ;
    - core7_1_qn ( core7_1 QN ) ( core7_2 SI ) + USE SIGNAL ;
    - core7_2_qn ( core7_2 QN ) ( scan_lockup_7_0 D ) + USE SIGNAL ;
    - scan_lockup_7_0_q ( scan_lockup_7_0 Q ) ( lane3_7_0 SI ) + USE SIGNAL ;
    - lane3_7_0_qn ( lane3_7_0 QN ) ( lane3_7_1 SI ) + USE SIGNAL ;
    - lane3_7_1_qn ( lane3_7_1 QN ) ( scan_lockup_7_1 D ) + USE SIGNAL ;
    - scan_lockup_7_1_q ( scan_lockup_7_1 Q ) ( core7_3 SI ) + USE SIGNAL ;
    - core7_3_qn ( core7_3 QN ) ( core7_4 SI ) + USE SIGNAL ;
    - core7_4_qn ( core7_4 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( lane0_0 SI ) + USE SIGNAL ;
    - lane0_0_qn ( lane0_0 QN ) ( lane0_1 SI ) ( core0_1 D ) + USE SIGNAL ;
    - lane0_1_qn ( lane0_1 QN ) ( lane0_2 SI ) + USE SIGNAL ;
    - lane0_2_qn ( lane0_2 QN ) ( lane0_3 SI ) + USE SIGNAL ;
    - lane0_3_qn ( lane0_3 QN ) ( lane0_4 SI ) + USE SIGNAL ;
    - lane0_4_qn ( lane0_4 QN ) ( lane0_5 SI ) + USE SIGNAL ;
    - lane0_5_qn ( lane0_5 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( lane1_0 SI ) + USE SIGNAL ;
    - lane1_0_qn ( lane1_0 QN ) ( lane1_1 SI ) + USE SIGNAL ;
    - lane1_1_qn ( lane1_1 QN ) ( lane1_2 SI ) + USE SIGNAL ;
    - lane1_2_qn ( lane1_2 QN ) ( lane1_3 SI ) + USE SIGNAL ;
    - lane1_3_qn ( lane1_3 QN ) ( lane1_4 SI ) + USE SIGNAL ;
    - lane1_4_qn ( lane1_4 QN ) ( lane1_5 SI ) + USE SIGNAL ;
    - lane1_5_qn ( lane1_5 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( lane2_0 SI ) + USE SIGNAL ;
    - lane2_0_qn ( lane2_0 QN ) ( lane2_1 SI ) + USE SIGNAL ;
    - lane2_1_qn ( lane2_1 QN ) ( lane2_2 SI ) + USE SIGNAL ;
    - lane2_2_qn ( lane2_2 QN ) ( lane2_3 SI ) + USE SIGNAL ;
    - lane2_3_qn ( lane2_3 QN ) ( lane2_4 SI ) + USE SIGNAL ;
    - lane2_4_qn ( lane2_4 QN ) ( lane2_5 SI ) + USE SIGNAL ;
    - lane2_5_qn ( lane2_5 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( lane3_0 SI ) + USE SIGNAL ;
    - lane3_0_qn ( lane3_0 QN ) ( lane3_1 SI ) + USE SIGNAL ;
    - lane3_1_qn ( lane3_1 QN ) ( lane3_2 SI ) + USE SIGNAL ;
    - lane3_2_qn ( lane3_2 QN ) ( lane3_3 SI ) + USE SIGNAL ;
    - lane3_3_qn ( lane3_3 QN ) ( lane3_4 SI ) + USE SIGNAL ;
    - lane3_4_qn ( lane3_4 QN ) ( lane3_5 SI ) + USE SIGNAL ;
    - lane3_5_qn ( lane3_5 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - spare_west_tie_0_lo ( spare_west_tie_0 L ) ( spare_west_ff_clk_core_0 D ) ( spare_west_ff_clk_core_0 SI ) ( spare_west_ff_clk_core_0 SE ) ( spare_west_ff_clk_core_0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
