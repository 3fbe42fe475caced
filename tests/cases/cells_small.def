VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 54000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 50810 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - ram fakeram7_256x32 + FIXED ( 2160 2160 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 11000 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 11540 1080 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 12080 1080 ) N ;
    - inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 12620 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 13160 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 13700 1080 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 14240 1080 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 14780 1080 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 15320 1080 ) N ;
    - buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 15860 1080 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 16400 1080 ) N ;
    - decap_1 DECAPx1_ASAP7_75t_SL + PLACED ( 16940 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 50810 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 27000 50810 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 50810 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3780 50810 ) FS ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 5400 50810 ) FS ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 7020 50810 ) FS ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 8640 50810 ) FS ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 10260 50810 ) FS ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 11880 50810 ) FS ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 13500 50810 ) FS ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 15120 50810 ) FS ;
    - flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 16740 50810 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 19440 50810 ) FS ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 19980 50810 ) FS ;
    - fill_2 FILLERxp5_ASAP7_75t_R + PLACED ( 20520 50810 ) FS ;
END COMPONENTS
END DESIGN
