# Rev B top of the disturbance check's bad case: the fill is redone, a filler
# turns into a decap in place and one cell is resized, which the bar leaves
# out, but a buffer is added and an inverter moved, two cells against the one
# that 3% of 34 allows
VERSION 5.8 ;
DESIGN asb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 18 ;
    - u_slice0 asb_slice + FIXED ( 10000 10000 ) N ;
    - u_slice1 asb_slice + FIXED ( 20000 10000 ) N ;
    - u_slice2 asb_slice + FIXED ( 30000 10000 ) N ;
    - u_slice3 asb_slice + FIXED ( 40000 10000 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _200_ INVx1_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
    - _201_ NAND2xp5_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - _202_ AND2x2_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - _203_ OR2x2_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - output7 BUFx12f_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
    - u_mig.u_port.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_mig.u_port.q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3240 1350 ) FS ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4320 1350 ) FS ;
    - load_slew9 BUFx2_ASAP7_75t_R + PLACED ( 4374 1080 ) N ;
    - FILLER_0_49 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 4806 1080 ) N ;
    - FILLER_1_60 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 5292 1350 ) FS ;
END COMPONENTS
END DESIGN
