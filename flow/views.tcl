# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(CORNERS)
set views $::env(TILE_VIEWS)
file mkdir $views

# Constrain without the input drivers
# write_timing_model would count the driving cell into every arc, so the top
# would see the tile's input delays 25 ps long and its hold 23 ps better.
rename set_driving_cell tile_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(TILE_SDC_FUNC)
rename set_driving_cell {}
rename tile_set_driving_cell set_driving_cell
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing model
# The model holds the clock latency from the port, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/spt_tile_$corner.lib
puts "Views: $views/spt_tile_$corner.lib"

# Write the corner-free views once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/spt_tile.lef
  write_verilog $views/spt_tile.v
  file copy -force $::env(TILE_SDC_FUNC) $::env(TILE_SDC_SHIFT) $views
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/spt_tile.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/spt_tile.gds
  puts "Views: LEF, netlist, SDC, SPEF and GDS in $views"
}
