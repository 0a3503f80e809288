VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_checker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268272 136080 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4888 BY 1 STEP 54 0 ;
ROW ROW_487 asap7sc7p5t 2160 133650 FS DO 4444 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 140022 14040 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tag fakeram_256x128 + FIXED ( 22000 49920 ) FN ;
    - buffer_in_keepout BUFx2_ASAP7_75t_R + PLACED ( 250000 120000 ) N ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 2160 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - room_0 SDFHx1_ASAP7_75t_R + PLACED ( 140022 14040 ) N ;
    - room_1 SDFHx1_ASAP7_75t_R + PLACED ( 141372 14040 ) N ;
    - room_2 SDFHx1_ASAP7_75t_R + PLACED ( 142722 14040 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 134136 0 ) N ;
    - mmu_eg_ready + NET mmu_eg_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 0 12 )
        + PLACED ( 268272 60000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 242112 113920 ) ( 266112 133920 ) ;
END BLOCKAGES
NETS 4 ;
    - clk ( PIN clk ) ( flop CLK ) + USE CLOCK
      + ROUTED M5 ( 134136 24 ) ( * 2500 ) RECT ( -12 15 12 28 )
      NEW M2 ( 100100 2500 ) ( 134136 * ) ;
    - mmu_eg_ready ( PIN mmu_eg_ready ) ( buffer_in_keepout A )
      + ROUTED M4 ( 268260 60000 ) ( 250100 * )
      NEW M3 ( 250100 60000 ) ( * 120100 )
      NEW M4 ( 250100 120100 ) VIA45
      NEW M8 ( 200000 60000 ) ( 250000 * ) ;
    - patch_beside_keepout ( flop QN ) ( flop SI )
      + ROUTED M4 ( 241000 112000 ) ( 200000 * ) RECT ( -24 -12 0 12 ) ;
    - scan_en ( flop SE ) ;
END NETS
END DESIGN
