# Global routing layers

# Route signals on Metal2 to Metal5
# Metal2 holds the cells' pin access and is derated most. Metal5 carries the long buses over the SRAM rows
# and the lanes, so it keeps almost all of its tracks.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
