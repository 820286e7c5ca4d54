# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(SBT_CLOCK_LAYERS)]} {
    set_routing_layers -clock $::env(SBT_CLOCK_LAYERS)
}

# Derate the lower layers, which carry the cells' pins
# Metal2 shares the upright wires through the column gap with Metal4, and Metal3 carries
# the bank buses along the pin channels. At the usual 0.65 and 0.5 both came out a track
# short there. At three channels the north gap carries four banks' read, write and
# address wires and was full at 0.55, so Metal2 gives it one more track a gcell.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
