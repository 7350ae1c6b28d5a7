# Cells that the repairs of every stage leave alone
# The platform's list bars the scan flops and clock gates, and ours keeps the
# flops and clock gates LVT, since a repair would trade their threshold too.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}
