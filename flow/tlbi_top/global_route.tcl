# Top global routing capacity

# The top's own cells are sparse, so the horizontal layers keep less room for pin access than the stock
# quarter. The 10 um band between the slices and the root carries the nets to the slices' north pins
# under the root, and at the stock quarter its west mouth overflowed by one track for 60 iterations.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10

# M7 is the only layer on which nets cross the root, and its bands and straps are already blockages, so it
# keeps every free track. With a tenth held back, the nets that cross the root from the north pins and the
# strip overflowed it by one track in many columns at global route (run 033).
set_global_routing_layer_adjustment M7 0.0
