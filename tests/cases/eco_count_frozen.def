VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_checker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 27 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - u_fill.buffer_valid$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_fill.phase\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_fill.phase\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_fill.phase\[2\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_fill._0101_ NAND2xp5_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_fill._0102_ NOR2xp33_ASAP7_75t_R + PLACED ( 5616 0 ) N ;
    - u_fill._0103_ INVx1_ASAP7_75t_R + PLACED ( 5832 0 ) N ;
    - u_fill._0104_ AO21x1_ASAP7_75t_R + PLACED ( 6048 0 ) N ;
    - u_fill._0105_ AND2x2_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - u_fill._0106_ OR3x1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_fill._0107_ INVx1_ASAP7_75t_L + PLACED ( 1512 270 ) FS ;
    - u_fill._0108_ AO221x1_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
    - u_fill._0109_ NAND2xp5_ASAP7_75t_R + PLACED ( 2376 270 ) FS ;
    - u_regs.rdata_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 2592 270 ) FS ;
    - u_regs.rdata_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 3672 270 ) FS ;
    - u_regs._0201_ AO22x1_ASAP7_75t_R + PLACED ( 4752 270 ) FS ;
    - u_regs._0202_ AO22x1_ASAP7_75t_R + PLACED ( 5184 270 ) FS ;
    - u_regs._0203_ OR2x2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_regs._0204_ INVx1_ASAP7_75t_R + PLACED ( 1404 540 ) N ;
    - rebuffer12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 540 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6912 0 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 7020 0 ) N ;
    - FILLER_1_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5616 270 ) FS ;
    - FILLER_2_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1836 540 ) N ;
END COMPONENTS
END DESIGN
