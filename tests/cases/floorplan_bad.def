VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_checker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268272 136080 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4888 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4888 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 118746 60210 FS DO 277 BY 1 STEP 54 0 ;
ROW ROW_487 asap7sc7p5t 2160 133650 FS DO 4888 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tag_flipped fakeram_256x128 + FIXED ( 22000 40000 ) N ;
    - line_mirrored fakeram_256x64 + FIXED ( 57720 49920 ) FN ;
    - tag_facing fakeram_256x128 + FIXED ( 100000 49920 ) FN ;
    - line_facing fakeram_256x64 + FIXED ( 135720 49920 ) N ;
    - buffer_in_keepout BUFx2_ASAP7_75t_R + PLACED ( 250000 120000 ) N ;
    - unchained_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 2160 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 60000 ) N ;
    - tl_rx_valid + NET tl_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 268260 60000 ) N ;
    - mmu_eg_ready + NET mmu_eg_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 268260 125000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( unchained_flop CLK ) ;
    - tl_rx_valid ( PIN tl_rx_valid ) ( buffer_in_keepout A )
      + ROUTED M8 ( 200000 60000 ) ( 260000 * )
      NEW M3 ( 250000 110000 ) ( * 120000 ) ;
    - mmu_eg_ready ( PIN mmu_eg_ready ) ( unchained_flop D ) ;
END NETS
END DESIGN
