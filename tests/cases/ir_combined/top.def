VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dnlc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64000 62000 ) ;
ROW ROW_0 asap7sc7p5t 24030 30240 N DO 296 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank0 dnlc_bank + FIXED ( 2000 32000 ) FN ;
    - u_bank1 dnlc_bank + FIXED ( 42000 32000 ) N ;
    - u_bank2 dnlc_bank + FIXED ( 2000 2000 ) FN ;
    - u_bank3 dnlc_bank + FIXED ( 42000 2000 ) N ;
    - u_spine_clock BUFx2_ASAP7_75t_L + PLACED ( 25920 30240 ) N ;
    - u_spine_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 28080 30240 ) N ;
    - u_spine_ring INVx1_ASAP7_75t_L + PLACED ( 31320 30240 ) N ;
    - u_spine_nand NAND2xp33_ASAP7_75t_L + PLACED ( 33480 30240 ) N ;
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
NETS 5 ;
    - clk ( PIN clk ) ( u_spine_clock A ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk ) ( u_bank3 clk ) + USE SIGNAL ;
    - clk_spine ( u_spine_clock Y ) ( u_spine_flop CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_spine_ring A ) ( u_bank0 ring_clk ) ( u_bank1 ring_clk ) ( u_bank2 ring_clk ) ( u_bank3 ring_clk ) + USE SIGNAL ;
    - ring_spine ( u_spine_ring Y ) ( u_spine_nand A ) + USE SIGNAL ;
    - spine_data ( u_spine_flop QN ) ( u_spine_nand B ) ( u_spine_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
