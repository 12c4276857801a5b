# Signals stay on Metal2 to Metal5. TopMetal1 carries the grid and TopMetal2 belongs to the chip.
# The heavier adjustments on Metal2 and Metal3 keep the detailed router out of crowded lower layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
