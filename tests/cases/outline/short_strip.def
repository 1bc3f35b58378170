VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rha ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 80190 ) ;
ROW ROW_0 asap7sc7p5t 20088 270 FS DO 3717 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 20088 540 N DO 3717 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 20088 78840 FS DO 3717 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_queue fakeram_256x128 + FIXED ( 200000 0 ) N ;
    - u_buffer BUFx4_ASAP7_75t_R + PLACED ( 20088 270 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 21088 270 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 20088 540 ) N ;
END COMPONENTS
END DESIGN
