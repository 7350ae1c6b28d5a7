# Cells that synthesis leaves out, for every level and every ECO stage
# The platform bars the clock gates so that no flow infers them. Synthesis here
# infers none either, and the hand-placed gates of the RTL must stay usable.
# DFFHQx4 has no scan twin, and the layout swaps every flop for a scan flop of
# the same drive, so flops stay LVT and keep to the DFFHQN sizes.
set platform_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) {ICG*}]
set_dont_use [concat $platform_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFF*_ASAP7_75t_R
  DFF*_ASAP7_75t_SL
}]
