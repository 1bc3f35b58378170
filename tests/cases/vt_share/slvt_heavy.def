VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rha ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - fast_0 NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
    - fast_1 BUFx4_ASAP7_75t_SL + PLACED ( 540 0 ) FS ;
    - fast_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 0 ) FS ;
    - plain_0 INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) FS ;
    - plain_1 NOR2x1_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
    - plain_2 AO21x1_ASAP7_75t_R + PLACED ( 3780 0 ) FS ;
    - plain_3 SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) FS ;
    - plain_4 BUFx2_ASAP7_75t_R + PLACED ( 5940 0 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 7000 0 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 8000 0 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 9000 0 ) FS ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 10000 0 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11000 0 ) FS ;
    - FILLER_1 DECAPx2_ASAP7_75t_R + PLACED ( 12000 0 ) FS ;
    - u_ram fakeram_256x64 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
