VERSION 5.8 ;
DESIGN rha ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - _2_ BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_align.state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
