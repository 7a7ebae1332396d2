# Metal2 carries the cell and SRAM pins, so it keeps half its room free.
# Metal3 gives up less, since the wires along the partitions' pin edges
# overflowed it at 0.5.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
