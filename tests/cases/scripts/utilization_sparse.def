VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - tap_left TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - invert INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - fill FILLERxp5_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
END COMPONENTS
END DESIGN
