# Global routing layers and the share of each layer's tracks held back

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 to M4 hold the cells' pins and the vias down to them, so they keep the platform's 25%. M5 to M7
# carry only through-wires in the spine and over the tiles, so they keep 15%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
