# Global route layers

# Keep signals on M2 to M7 and the clock on M4 to M7, since M8 and M9 carry the supply straps
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of M2 and M3 than of the upper layers
# With 0.25 on every layer, r05's detailed route ended its first pass with
# 50,662 violations, 62% of them on M2 (end-of-line keep-out, shorts, spacing),
# after 77 minutes. Global route now leaves the lower layers emptier.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
puts "Global route: signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER),\
  clock from $::env(MIN_CLK_ROUTING_LAYER), capacity adjustment M2 0.50, M3 0.35, above 0.15"
