# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Derate the lower layers, which carry the cells' pins
# Metal2 shares the upright wires through the column gaps with Metal4, and Metal3 carries
# the bank buses along the pin channels. At the usual 0.65 and 0.5 both came out a track
# short there.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
