# ROUTING LAYERS
# M6 is left mostly to the top, whose signals cross the partitions there
# between the supply straps, so the partition's own signals take M2 to M5.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.8
set_routing_layers -clock M4-M6
set_routing_layers -signal M2-M6
