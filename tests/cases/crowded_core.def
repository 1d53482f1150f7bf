# Deliberately bad input for the utilisation check: one above-row macro and twenty scan flops fill 66% of the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN napoli ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 49950 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 185 STEP 54 270 ;
COMPONENTS 21 ;
    - u_above_motion_buffer.u_bank_0.u_macro fakeram_256x64 + FIXED ( 0 0 ) N ;
    - u_above_motion_buffer.read_record_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 17280 43200 ) N ;
    - u_above_motion_buffer.read_record_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 18630 43200 ) N ;
    - u_above_motion_buffer.read_record_reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 19980 43200 ) N ;
    - u_above_motion_buffer.read_record_reg_3 SDFHx1_ASAP7_75t_R + PLACED ( 17280 43470 ) N ;
    - u_above_motion_buffer.read_record_reg_4 SDFHx1_ASAP7_75t_R + PLACED ( 18630 43470 ) N ;
    - u_above_motion_buffer.read_record_reg_5 SDFHx1_ASAP7_75t_R + PLACED ( 19980 43470 ) N ;
    - u_above_motion_buffer.read_record_reg_6 SDFHx1_ASAP7_75t_R + PLACED ( 17280 43740 ) N ;
    - u_above_motion_buffer.read_record_reg_7 SDFHx1_ASAP7_75t_R + PLACED ( 18630 43740 ) N ;
    - u_above_motion_buffer.read_record_reg_8 SDFHx1_ASAP7_75t_R + PLACED ( 19980 43740 ) N ;
    - u_above_motion_buffer.read_record_reg_9 SDFHx1_ASAP7_75t_R + PLACED ( 17280 44010 ) N ;
    - u_above_motion_buffer.read_record_reg_10 SDFHx1_ASAP7_75t_R + PLACED ( 18630 44010 ) N ;
    - u_above_motion_buffer.read_record_reg_11 SDFHx1_ASAP7_75t_R + PLACED ( 19980 44010 ) N ;
    - u_above_motion_buffer.read_record_reg_12 SDFHx1_ASAP7_75t_R + PLACED ( 17280 44280 ) N ;
    - u_above_motion_buffer.read_record_reg_13 SDFHx1_ASAP7_75t_R + PLACED ( 18630 44280 ) N ;
    - u_above_motion_buffer.read_record_reg_14 SDFHx1_ASAP7_75t_R + PLACED ( 19980 44280 ) N ;
    - u_above_motion_buffer.read_record_reg_15 SDFHx1_ASAP7_75t_R + PLACED ( 17280 44550 ) N ;
    - u_above_motion_buffer.read_record_reg_16 SDFHx1_ASAP7_75t_R + PLACED ( 18630 44550 ) N ;
    - u_above_motion_buffer.read_record_reg_17 SDFHx1_ASAP7_75t_R + PLACED ( 19980 44550 ) N ;
    - u_above_motion_buffer.read_record_reg_18 SDFHx1_ASAP7_75t_R + PLACED ( 17280 44820 ) N ;
    - u_above_motion_buffer.read_record_reg_19 SDFHx1_ASAP7_75t_R + PLACED ( 18630 44820 ) N ;
END COMPONENTS
END DESIGN
