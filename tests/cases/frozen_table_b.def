# Rev B of the frozen table's bad case: the clock network case's Rev A with
# one added flop on the core leaf that no pattern of added flops names
VERSION 5.8 ;
DESIGN asb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 10 ;
    - u_slice0 asb_slice + FIXED ( 10000 10000 ) N ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3240 1350 ) FS ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4320 1350 ) FS ;
    - clkbuf_leaf_0_fab_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5400 1350 ) FS ;
    - u_mig.u_leave.u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_mig.u_port.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_mig.u_leave.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_regs.u_slave.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - _300_ NAND2xp5_ASAP7_75t_R + PLACED ( 1728 1890 ) S ;
    - u_mig.u_extra\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
END COMPONENTS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( clkbuf_leaf_0_core_clk A ) ( u_slice0 core_clk ) + USE CLOCK ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( u_mig.u_leave.u_gate.u_icg CLK )
      ( u_mig.u_port.q\[0\]$_DFF_P_ CLK ) ( u_mig.u_extra\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - _12099_ ( u_mig.u_leave.u_gate.u_icg GCLK ) ( u_mig.u_leave.q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - _13476_ ( _300_ Y ) ( u_mig.u_leave.u_gate.u_icg ENA ) + USE SIGNAL ;
    - fab_clk ( PIN fab_clk ) ( clkbuf_leaf_0_fab_clk A ) + USE CLOCK ;
    - clknet_leaf_0_fab_clk ( clkbuf_leaf_0_fab_clk Y ) ( u_regs.u_slave.q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
