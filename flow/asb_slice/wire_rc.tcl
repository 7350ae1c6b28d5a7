# Wire estimates of every stage
# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5
# at 19 ohm/um, which would make the tree's insertion delay look far too long.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
