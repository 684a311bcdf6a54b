VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2000 ) ;
ROW ROW_0 asap7sc7p5t 2160 0 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 270 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 540 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 810 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - c0 INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - c1 FILLER_ASAP7_75t_R + PLACED ( 2322 270 ) FS ;
    - c2 INVx1_ASAP7_75t_R + PLACED ( 2430 270 ) FS ;
    - c3 INVx1_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
    - c4 INVx1_ASAP7_75t_R + PLACED ( 4482 270 ) FS ;
    - c5 FILLERxp5_ASAP7_75t_R + PLACED ( 4644 270 ) FS ;
    - c6 FILLER_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - c7 FILLER_ASAP7_75t_R + PLACED ( 6588 0 ) N ;
    - c8 FILLER_ASAP7_75t_R + PLACED ( 6696 0 ) N ;
    - c9 FILLER_ASAP7_75t_R + PLACED ( 6804 0 ) N ;
    - c10 FILLER_ASAP7_75t_R + PLACED ( 6912 0 ) N ;
    - c11 FILLER_ASAP7_75t_R + PLACED ( 7020 0 ) N ;
    - c12 FILLER_ASAP7_75t_R + PLACED ( 7128 0 ) N ;
    - c13 FILLER_ASAP7_75t_R + PLACED ( 7236 0 ) N ;
    - c14 INVx1_ASAP7_75t_R + PLACED ( 6480 270 ) FS ;
    - c15 FILLERxp5_ASAP7_75t_R + PLACED ( 6642 270 ) FS ;
    - c16 INVx1_ASAP7_75t_R + PLACED ( 6696 270 ) FS ;
    - c17 INVx1_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - c18 FILLERxp5_ASAP7_75t_R + PLACED ( 8802 540 ) N ;
    - c19 INVx1_ASAP7_75t_R + PLACED ( 8856 540 ) N ;
    - c20 FILLER_ASAP7_75t_R + PLACED ( 8640 810 ) FS ;
    - c21 FILLER_ASAP7_75t_R + PLACED ( 8748 810 ) FS ;
    - c22 FILLER_ASAP7_75t_R + PLACED ( 8856 810 ) FS ;
    - c23 FILLER_ASAP7_75t_R + PLACED ( 8964 810 ) FS ;
    - c24 FILLER_ASAP7_75t_R + PLACED ( 9072 810 ) FS ;
    - c25 FILLER_ASAP7_75t_R + PLACED ( 9180 810 ) FS ;
    - c26 FILLER_ASAP7_75t_R + PLACED ( 9288 810 ) FS ;
    - c27 FILLER_ASAP7_75t_R + PLACED ( 9396 810 ) FS ;
    - c28 INVx1_ASAP7_75t_R + PLACED ( 10800 270 ) FS ;
    - c29 FILLERxp5_ASAP7_75t_R + PLACED ( 10962 270 ) FS ;
    - c30 INVx2_ASAP7_75t_R + PLACED ( 11016 270 ) FS ;
END COMPONENTS
END DESIGN
