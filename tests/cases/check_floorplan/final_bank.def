VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dnlc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 38610 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_logic_0 NAND2xp33_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_logic_1 NAND2xp33_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_logic_2 INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_logic_3 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_logic_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - u_fast_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - u_fast_1 INVx1_ASAP7_75t_SL + PLACED ( 9720 1080 ) N ;
    - u_fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 10800 1080 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
END COMPONENTS
END DESIGN
