VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dnlc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113000 100000 ) ;
ROW ROW_0 asap7sc7p5t 34020 20250 N DO 481 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 34020 70200 N DO 481 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank0 dnlc_bank + FIXED ( 2000 56000 ) FN ;
    - u_bank1 dnlc_bank + FIXED ( 72000 56000 ) N ;
    - u_bank2 dnlc_bank + FIXED ( 2000 2000 ) FN ;
    - u_bank3 dnlc_bank + FIXED ( 72000 2000 ) N ;
    - u_spine_0 NAND2xp33_ASAP7_75t_L + PLACED ( 36180 20250 ) N ;
    - u_spine_1 INVx1_ASAP7_75t_L + PLACED ( 37260 20250 ) N ;
    - u_spine_2 BUFx2_ASAP7_75t_L + PLACED ( 36180 70200 ) N ;
    - u_spine_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 37800 70200 ) N ;
END COMPONENTS
END DESIGN
