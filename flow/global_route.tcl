# The platform keeps a quarter of every layer free, which leaves about a thousand gcell edges
# over capacity though each has free tracks. The detailed router closes with less in hand.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M7 0.05
