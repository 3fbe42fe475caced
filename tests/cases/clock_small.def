VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 9990 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 18630 N DO 680 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 19980 9990 ) N ;
    - west_leaf BUFx2_ASAP7_75t_R + PLACED ( 9990 9990 ) N ;
    - east_leaf BUFx2_ASAP7_75t_R + PLACED ( 29970 9990 ) N ;
    - stage_gate ICGx1_ASAP7_75t_R + PLACED ( 29970 1080 ) N ;
    - west_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - west_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 18630 ) N ;
    - west_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - west_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 14040 18630 ) N ;
    - east_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 24030 18630 ) N ;
    - east_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 35910 18630 ) N ;
    - east_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 35910 9990 ) N ;
    - gated_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 32940 1080 ) N ;
    - gated_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 35910 1080 ) N ;
    - ring_buffer BUFx2_ASAP7_75t_R + PLACED ( 19980 18630 ) N ;
    - ring_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 17010 18630 ) N ;
    - ring_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 22950 18630 ) N ;
    - enable_tie TIEHIx1_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 20000 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 20000 20000 ) S ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clk_root ( clock_root Y ) ( west_leaf A ) ( east_leaf A ) + USE CLOCK ;
    - clk_west ( west_leaf Y ) ( west_flop_0 CLK ) ( west_flop_1 CLK ) ( west_flop_2 CLK ) ( west_flop_3 CLK ) + USE CLOCK ;
    - clk_east ( east_leaf Y ) ( east_flop_0 CLK ) ( east_flop_1 CLK ) ( east_flop_2 CLK ) ( stage_gate CLK ) + USE CLOCK ;
    - clk_gated ( stage_gate GCLK ) ( gated_flop_0 CLK ) ( gated_flop_1 CLK ) + USE CLOCK ;
    - gate_enable ( enable_tie H ) ( stage_gate ENA ) ( stage_gate SE ) ;
    - west_data ( west_flop_0 QN ) ( east_flop_0 D ) ;
    - east_data ( east_flop_0 QN ) ( gated_flop_0 D ) ;
    - gated_data ( gated_flop_0 QN ) ( west_flop_1 D ) ;
    - ring_data ( ring_flop_0 QN ) ( ring_flop_1 D ) ;
    - ring_clk ( PIN ring_clk ) ( ring_buffer A ) + USE CLOCK ;
    - ring_clk_leaf ( ring_buffer Y ) ( ring_flop_0 CLK ) ( ring_flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
