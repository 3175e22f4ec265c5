# The horizontal layers overflowed where the front end's buses cross the
# ring column and the first lane group, while the vertical layers had room
# and M7 stayed almost empty, so M4 and M6 keep more of their tracks.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
