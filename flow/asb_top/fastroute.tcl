# Global routing layers and the share of each layer's tracks held back

# The platform holds back a quarter of every layer. Only M2 needs that, for
# the ways into cell pins. Above it the power grid's vias are already blocked
# by the router, and the detailed router of record asb_top-08 routed the south
# spine clean from 7,787 tracks over such a capacity, so a tenth is kept there.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
