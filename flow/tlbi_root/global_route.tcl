# Root global routing capacity

# Keep half of M2 and 40% of M3 free for the detailed router's pin access
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.25
