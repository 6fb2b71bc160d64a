# LAYER ADJUSTMENTS
# The platform derates every layer by 25%. At that figure the merge unit ended global routing 72 tracks
# over on gcell edges that all still had free tracks, so the partitions keep 15% on M2 and M3, where
# pin access and the rails take tracks, and 10% on M4 and M5, which carry the long runs.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
