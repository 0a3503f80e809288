VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_checker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268272 136080 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4888 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - clock_buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 130000 2160 ) N ;
    - clock_buffer_1 BUFx4_ASAP7_75t_R + PLACED ( 140000 2160 ) N ;
    - clock_buffer_2 BUFx4_ASAP7_75t_R + PLACED ( 150000 2160 ) N ;
    - clock_buffer_3 BUFx4_ASAP7_75t_R + PLACED ( 160000 2160 ) N ;
    - near_flop SDFHx1_ASAP7_75t_R + PLACED ( 120000 2160 ) N ;
    - far_flop SDFHx1_ASAP7_75t_R + PLACED ( 170000 2160 ) N ;
    - unclocked_ram fakeram_32x46 + FIXED ( 40000 12000 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 134136 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_buffer_0 A ) ( near_flop CLK ) + USE CLOCK ;
    - clock_net_1 ( clock_buffer_0 Y ) ( clock_buffer_1 A ) + USE CLOCK ;
    - clock_net_2 ( clock_buffer_1 Y ) ( clock_buffer_2 A ) + USE CLOCK ;
    - clock_net_3 ( clock_buffer_2 Y ) ( clock_buffer_3 A ) + USE CLOCK ;
    - clock_net_4 ( clock_buffer_3 Y ) ( far_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
