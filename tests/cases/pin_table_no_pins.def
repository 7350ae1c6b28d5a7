# Bad case of the pin table: a DEF with its die and no PINS section
VERSION 5.8 ;
DESIGN asb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
END COMPONENTS
END DESIGN
