VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_quad ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 3996 2160 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 74 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 74 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 74 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 74 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 74 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 74 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 74 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 74 BY 1 STEP 54 0 ;

COMPONENTS 20 ;
- u_stage_0 DFFHQNx3_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_stage_1 DFFHQNx3_ASAP7_75t_L + PLACED ( 1188 0 ) N ;
- u_stage_2 DFFHQNx3_ASAP7_75t_L + PLACED ( 2376 0 ) N ;
- u_stage_3 DFFHQNx3_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- u_stage_4 DFFHQNx3_ASAP7_75t_L + PLACED ( 1188 270 ) FS ;
- u_stage_5 DFFHQNx3_ASAP7_75t_L + PLACED ( 2376 270 ) FS ;
- u_stage_6 DFFHQNx3_ASAP7_75t_L + PLACED ( 0 540 ) N ;
- u_stage_7 DFFHQNx3_ASAP7_75t_L + PLACED ( 1188 540 ) N ;
- u_stage_8 DFFHQNx3_ASAP7_75t_L + PLACED ( 2376 540 ) N ;
- u_stage_9 DFFHQNx3_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
- u_stage_10 DFFHQNx3_ASAP7_75t_L + PLACED ( 1188 810 ) FS ;
- u_stage_11 DFFHQNx3_ASAP7_75t_L + PLACED ( 2376 810 ) FS ;
- u_stage_12 DFFHQNx3_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_stage_13 DFFHQNx3_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
- u_stage_14 DFFHQNx3_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
- u_stage_15 DFFHQNx3_ASAP7_75t_L + PLACED ( 0 1350 ) FS ;
- u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 3780 1620 ) N ;
- u_tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 3780 1890 ) FS ;
- u_fill_0 FILLER_ASAP7_75t_L + PLACED ( 0 1620 ) N ;
- u_fill_1 FILLER_ASAP7_75t_L + PLACED ( 0 1890 ) FS ;
END COMPONENTS

END DESIGN
