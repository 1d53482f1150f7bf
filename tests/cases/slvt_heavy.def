# Deliberately bad input for the SLVT share check: four of its ten logic cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN napoli ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5292 810 ) FS ;
    - u_stack.key_reg SDFHx1_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - u_stack.hold_inv INVx1_ASAP7_75t_SL + PLACED ( 1512 0 ) N ;
    - u_stack.fanout BUFx2_ASAP7_75t_SL + PLACED ( 1728 0 ) N ;
    - u_stack.select_inv INVx1_ASAP7_75t_SL + PLACED ( 2052 0 ) N ;
    - u_rank.compare NAND2x1_ASAP7_75t_L + PLACED ( 108 270 ) FS ;
    - u_rank.order_reg SDFHx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - u_rank.weight_sum AO21x1_ASAP7_75t_R + PLACED ( 1944 270 ) FS ;
    - u_rank.weight_inv INVx1_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - u_rank.select_inv INVx1_ASAP7_75t_R + PLACED ( 324 540 ) N ;
    - u_rank.count_inv INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
END COMPONENTS
END DESIGN
