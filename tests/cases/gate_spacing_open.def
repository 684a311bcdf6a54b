VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2000 ) ;
ROW ROW_0 asap7sc7p5t 2160 270 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 540 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - c0 INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - c1 FILLERxp5_ASAP7_75t_R + PLACED ( 2322 270 ) FS ;
    - c2 INVx1_ASAP7_75t_R + PLACED ( 2376 270 ) FS ;
    - c3 INVx1_ASAP7_75t_L + PLACED ( 4320 270 ) FS ;
    - c4 FILLERxp5_ASAP7_75t_L + PLACED ( 4482 270 ) FS ;
    - c5 INVx1_ASAP7_75t_L + PLACED ( 4536 270 ) FS ;
    - c6 INVx1_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
    - c7 FILLERxp5_ASAP7_75t_R + PLACED ( 6642 540 ) N ;
    - c8 INVx1_ASAP7_75t_R + PLACED ( 6696 540 ) N ;
    - c9 INVx2_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - c10 AO332x1_ASAP7_75t_R + PLACED ( 8856 540 ) N ;
    - c11 INVx1_ASAP7_75t_R + PLACED ( 9450 540 ) N ;
    - c12 OAI22x1_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
    - c13 FILLERxp5_ASAP7_75t_R + PLACED ( 11070 540 ) N ;
    - c14 OAI22x1_ASAP7_75t_R + PLACED ( 11124 540 ) N ;
END COMPONENTS
END DESIGN
