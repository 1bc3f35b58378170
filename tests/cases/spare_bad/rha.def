VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rha ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 17 ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 8000 30240 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 15000 30240 ) N ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 22000 30240 ) N ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 29000 30240 ) N ;
    - chain4_flop SDFHx1_ASAP7_75t_R + PLACED ( 36000 30240 ) N ;
    - chain5_flop SDFHx1_ASAP7_75t_R + PLACED ( 43000 30240 ) N ;
    - chain6_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 30240 ) N ;
    - chain7_flop SDFHx1_ASAP7_75t_R + PLACED ( 57000 30240 ) N ;
    - chain8_flop SDFHx1_ASAP7_75t_R + PLACED ( 64000 30240 ) N ;
    - chain9_flop SDFHx1_ASAP7_75t_R + PLACED ( 71000 30240 ) N ;
    - chain10_flop SDFHx1_ASAP7_75t_R + PLACED ( 78000 30240 ) N ;
    - chain11_flop SDFHx1_ASAP7_75t_R + PLACED ( 85000 30240 ) N ;
    - spare_west_inv_0 INVx1_ASAP7_75t_R + PLACED ( 18000 19980 ) N ;
    - spare_west_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 18432 19980 ) N ;
    - spare_west_ff_clk_core_0 SDFHx1_ASAP7_75t_R + PLACED ( 19026 19980 ) N ;
    - spare_west_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 19000 20250 ) FS ;
    - spare_west_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 20512 20250 ) FS ;
END COMPONENTS
PINS 30 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 21000 ) N ;
    - rxclk0 + NET rxclk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12500 39958 ) N ;
    - rxclk1 + NET rxclk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37500 39958 ) N ;
    - rxclk2 + NET rxclk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 62500 39958 ) N ;
    - rxclk3 + NET rxclk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 87500 39958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 2000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 2500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 3000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 3500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 4000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 4500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 5000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 5500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 6000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 6500 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 7000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 7500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 8000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 8500 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 9000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 9500 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 10000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 10500 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 11000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 11500 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 12000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 12500 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 13000 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 13500 ) N ;
END PINS
NETS 32 ;
    - clk_core ( PIN clk_core ) ( chain0_flop CLK ) ( chain1_flop CLK ) ( chain2_flop CLK ) ( chain3_flop CLK ) ( chain4_flop CLK ) ( chain5_flop CLK ) ( chain6_flop CLK ) ( chain7_flop CLK ) + USE CLOCK ;
    - rxclk0 ( PIN rxclk0 ) ( chain8_flop CLK ) + USE CLOCK ;
    - rxclk1 ( PIN rxclk1 ) ( chain9_flop CLK ) + USE CLOCK ;
    - rxclk2 ( PIN rxclk2 ) ( chain10_flop CLK ) + USE CLOCK ;
    - rxclk3 ( PIN rxclk3 ) ( chain11_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain0_flop SE ) ( chain1_flop SE ) ( chain2_flop SE ) ( chain3_flop SE ) ( chain4_flop SE ) ( chain5_flop SE ) ( chain6_flop SE ) ( chain7_flop SE ) ( chain8_flop SE ) ( chain9_flop SE ) ( chain10_flop SE ) ( chain11_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - scan_out[2] ( chain2_flop QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - scan_out[3] ( chain3_flop QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SI ) + USE SIGNAL ;
    - scan_out[4] ( chain4_flop QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SI ) + USE SIGNAL ;
    - scan_out[5] ( chain5_flop QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop SI ) + USE SIGNAL ;
    - scan_out[6] ( chain6_flop QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop SI ) + USE SIGNAL ;
    - scan_out[7] ( chain7_flop QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_flop SI ) + USE SIGNAL ;
    - scan_out[8] ( chain8_flop QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_flop SI ) + USE SIGNAL ;
    - scan_out[9] ( chain9_flop QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_flop SI ) + USE SIGNAL ;
    - scan_out[10] ( chain10_flop QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_flop SI ) + USE SIGNAL ;
    - scan_out[11] ( chain11_flop QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - spare_west_tie_0_lo ( spare_west_tie_0 L ) ( spare_west_inv_0 A ) ( spare_west_nand2_0 A ) ( spare_west_ff_clk_core_0 D ) ( spare_west_ff_clk_core_0 SI ) + USE SIGNAL ;
    - spare_west_tie_1_lo ( spare_west_tie_1 L ) ( spare_west_ff_clk_core_0 SE ) ( spare_west_ff_clk_core_0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
