# Taps and end caps
# Sign-off wants every cell within 30 um of a tap along each of its wells. Taps
# every 25 um of a row meet that, and the 2 um kept free around each macro gives
# the router room to reach the macros' pins.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2
