# Metal2 and Metal3 carry most pin access, so the router keeps more of them
# in reserve there. TopMetal2 belongs to the chip grid.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
