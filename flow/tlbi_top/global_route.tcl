# Top global routing capacity

# The top's own cells are sparse, so the horizontal layers keep less room for pin access than the stock
# quarter. The 10 um band between the slices and the root carries the nets to the slices' north pins
# under the root, and at the stock quarter its west mouth overflowed by one track for 60 iterations.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
