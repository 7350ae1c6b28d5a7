# Bad case of the Vt check: half the logic is SLVT, one flop is RVT and one
# clock buffer is SLVT
VERSION 5.8 ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - logic_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - logic_1 INVx1_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - ram_0 fakeram7_128x64 + FIXED ( 10000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( flop_0 CLK ) ( flop_1 CLK )
      ( ram_0 clk ) + USE CLOCK ;
    - data ( flop_0 QN ) ( logic_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
