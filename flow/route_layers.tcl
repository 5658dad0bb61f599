# Global route layers

# Keep signals on M2 to M7 and the clock on M4 to M7, since M8 and M9 carry the supply straps
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of M2 and M3 than of the upper layers
# With 0.25 on every layer, r05's global route used 42.6% of M2 and 42.2% of
# M3 but only 4 to 23% of M5 to M7, and its detailed route ended its first pass
# with 50,662 violations, 62% of them on M2. r12 then held back 0.60 of M2 and
# 0.45 of M3. On the write-back netlist (r14) that left too little: 90 extra
# iterations did not remove the overflow. With 0.50, 0.40, 0.15 and 0.05 the
# same database kept 14 overflowing gcells after 10 iterations, all of them
# on one column beside the keep-out's south-west corner. r42's netlist ended
# with 21 overflowing gcells there after 60 extra iterations at M4 0.15, and
# routed without overflow at M4 0.10 (r43).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.05
puts "Global route: signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER),\
  clock from $::env(MIN_CLK_ROUTING_LAYER), capacity adjustment M2 0.50, M3 0.40, M4 0.10, above 0.05"

# Repair only setup at global route
# At r18's global route, hold repair kept adding one buffer an iteration for a
# scan input of the linear scratchpad's write data whose driver also feeds
# setup-critical logic. It inserted 1,380 buffers with its TNS held at
# -15.7 ps and had not ended after 10 minutes. Hold is repaired after the
# tree, and again by the ECO on the routed database.
rename ::repair_timing_helper ::tile_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::tile_repair_timing_helper -setup {*}$args
}
