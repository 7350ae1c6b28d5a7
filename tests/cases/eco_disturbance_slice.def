# Slice of the disturbance check's bad case: six logic cells and a tap
VERSION 5.8 ;
DESIGN asb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 8 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - _102_ BUFx2_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - u_reg.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_reg.q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3240 1350 ) FS ;
    - FILLER_0_20 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2376 1080 ) N ;
END COMPONENTS
END DESIGN
