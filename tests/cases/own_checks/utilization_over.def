VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpa_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
    - flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) FS ;
    - flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - tap_a TAPCELL_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - fill_a FILLERxp5_ASAP7_75t_R + PLACED ( 1188 270 ) N ;
END COMPONENTS
END DESIGN
