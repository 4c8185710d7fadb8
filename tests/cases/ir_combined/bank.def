VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dnlc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 28000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_clock_root BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_clock_gate ICGx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_ring_root INVx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_ring_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u_data_buffer BUFx2_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - u_hot_nand NAND2xp33_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( u_clock_root A ) + USE SIGNAL ;
    - clk_root ( u_clock_root Y ) ( u_clock_gate CLK ) + USE SIGNAL ;
    - clk_gated ( u_clock_gate GCLK ) ( u_flop CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_ring_root A ) + USE SIGNAL ;
    - ring_clk_root ( u_ring_root Y ) ( u_ring_flop CLK ) + USE SIGNAL ;
    - data ( u_flop QN ) ( u_ring_flop D ) ( u_data_buffer A ) + USE SIGNAL ;
    - data_buffered ( u_data_buffer Y ) ( u_hot_nand A ) ( u_hot_nand B ) ( u_flop D ) + USE SIGNAL ;
    - enable ( u_hot_nand Y ) ( u_clock_gate ENA ) ( u_clock_gate SE ) + USE SIGNAL ;
END NETS
END DESIGN
