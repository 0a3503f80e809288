VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_checker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268272 136080 ) ;
COMPONENTS 6 ;
    - slow_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - fast_buffer BUFx2_ASAP7_75t_SL + PLACED ( 12000 2160 ) N ;
    - fast_nand NAND2x1_ASAP7_75t_SL + PLACED ( 14000 2160 ) N ;
    - fast_flop SDFHx1_ASAP7_75t_SL + PLACED ( 16000 2160 ) N ;
    - spacer FILLER_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
