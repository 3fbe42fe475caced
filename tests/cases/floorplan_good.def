VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nantucket ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 308340 156330 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 550 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 100000 N DO 5630 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 153900 N DO 5630 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - control.trainer.sketch.row1.ram.sram fakeram7_256x32 + FIXED ( 34182 2160 ) FN ;
    - control.trainer.sketch.row0.ram.sram fakeram7_256x32 + FIXED ( 34182 44160 ) FN ;
    - buckets.bucket_bank\[1\].ram.sram fakeram_256x64 + FIXED ( 54540 2160 ) N ;
    - buckets.bucket_bank\[0\].ram.sram fakeram_256x64 + FIXED ( 54540 44160 ) N ;
    - buckets.bucket_bank\[3\].ram.sram fakeram_256x64 + FIXED ( 71280 2160 ) FN ;
    - buckets.bucket_bank\[2\].ram.sram fakeram_256x64 + FIXED ( 71280 44160 ) FN ;
    - dictionary.dictionary_bank\[0\].ram.sram fakeram_256x128 + FIXED ( 100008 2160 ) N ;
    - dictionary.dictionary_bank\[1\].ram.sram fakeram_256x128 + FIXED ( 116748 2160 ) FN ;
    - dictionary.dictionary_bank\[2\].ram.sram fakeram_256x128 + FIXED ( 145476 2160 ) N ;
    - dictionary.dictionary_bank\[3\].ram.sram fakeram_256x128 + FIXED ( 162216 2160 ) FN ;
    - dictionary.dictionary_bank\[4\].ram.sram fakeram_256x128 + FIXED ( 190944 2160 ) N ;
    - dictionary.dictionary_bank\[5\].ram.sram fakeram_256x128 + FIXED ( 207684 2160 ) FN ;
    - dictionary.dictionary_bank\[6\].ram.sram fakeram_256x128 + FIXED ( 236412 2160 ) N ;
    - dictionary.dictionary_bank\[7\].ram.sram fakeram_256x128 + FIXED ( 253152 2160 ) FN ;
    - west_flop SDFHx1_ASAP7_75t_L + PLACED ( 10000 100000 ) N ;
    - east_flop SDFHx1_ASAP7_75t_L + PLACED ( 290000 100000 ) N ;
    - stage_gate ICGx1_ASAP7_75t_R + PLACED ( 150000 100000 ) N ;
    - input12 BUFx2_ASAP7_75t_L + PLACED ( 180000 100000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 100000 ) N ;
END COMPONENTS
PINS 11 ;
    - in_tdata[0] + NET in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 240 )
        + FIXED ( 0 10000 ) N ;
    - in_tready + NET in_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 240 )
        + FIXED ( 0 12000 ) N ;
    - out_tdata[0] + NET out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 240 )
        + FIXED ( 308340 10000 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 107600 156330 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 183500 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 184500 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 185500 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 10100 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 298200 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -75000 ) ( 800 75000 )
        + FIXED ( 6160 78165 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -75000 ) ( 800 75000 )
        + FIXED ( 6160 78165 ) N ;
END PINS
NETS 6 ;
    - scan_en ( PIN scan_en ) ( input12 A ) + USE SIGNAL ;
    - net12 ( input12 Y ) ( west_flop SE ) ( east_flop SE ) ( stage_gate SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( stage_gate CLK ) + USE SIGNAL ;
    - gated_clk ( stage_gate GCLK ) ( west_flop CLK ) ( east_flop CLK ) + USE SIGNAL ;
    - in_tdata[0] ( PIN in_tdata[0] ) ( west_flop D ) ( west_flop SI ) + USE SIGNAL ;
    - west_q ( west_flop QN ) ( east_flop D ) ( east_flop SI ) + USE SIGNAL ;
END NETS
END DESIGN
