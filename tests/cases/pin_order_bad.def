# Pins of the pin order check's bad case: every listed pin is on M5 at the
# north edge, but mig_in_data[0] and mig_in_data[1] are swapped
VERSION 5.8 ;
DESIGN asb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 10044 144 ) N ;
    - mig_in_data[0] + NET mig_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6348 9958 ) N ;
    - mig_in_data[1] + NET mig_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6156 9958 ) N ;
    - mig_in_valid + NET mig_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5964 9958 ) N ;
    - mig_out_data[0] + NET mig_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4044 9958 ) N ;
    - mig_out_data[1] + NET mig_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4236 9958 ) N ;
    - mig_out_valid + NET mig_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4620 9958 ) N ;
END PINS
END DESIGN
