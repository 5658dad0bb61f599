# spt_tile functional mode

# Clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift off: scan_en is low whenever the tile runs its function
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

# Derate the SRAM setup and hold checks apart, since a cell delay derate leaves checks alone.
# A hold check takes the early factor, which is 1.10 here because the margin lengthens it.
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

# Port budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# clk_core: NoC port, west edge
set noc_inputs [get_ports -filter "direction == input" noc_*]
set noc_outputs [get_ports -filter "direction == output" noc_*]
set_input_delay {*}$core_clock -max 364 $noc_inputs
set_input_delay {*}$core_clock -min 0 $noc_inputs
set_output_delay {*}$core_clock -max 364 $noc_outputs
set_output_delay {*}$core_clock -min 0 $noc_outputs

# clk_core: broadcast, north in and south out
set bcast_inputs [get_ports -filter "direction == input" bcast_*]
set bcast_outputs [get_ports -filter "direction == output" bcast_*]
set_input_delay {*}$core_clock -max 455 $bcast_inputs
set_input_delay {*}$core_clock -min 0 $bcast_inputs
set_output_delay {*}$core_clock -max 455 $bcast_outputs
set_output_delay {*}$core_clock -min 0 $bcast_outputs

# clk_core: scan enable and chains 1 and up
set core_chain_in {}
set core_chain_out {}
set chain_count [llength [get_ports {scan_in[*]}]]
for {set k 1} {$k < $chain_count} {incr k} {
  lappend core_chain_in "scan_in\[$k\]"
  lappend core_chain_out "scan_out\[$k\]"
}
set core_inputs [get_ports [concat scan_en $core_chain_in]]
set core_outputs [get_ports $core_chain_out]
set_input_delay {*}$core_clock -max [expr {0.4 * 909}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * 909}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# clk_ring: register ring, east edge
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# clk_ring: chain 0
set_input_delay {*}$ring_clock -max [expr {0.4 * 10000}] [get_ports {scan_in[0]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_clock -max [expr {0.4 * 10000}] [get_ports {scan_out[0]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[0]}]

# Asynchronous resets
# Both resets may change at any time and reach only the clear pins of their
# synchronizer, which releases on a clock edge. They get no input delay, a
# one-period bound on the wire and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Ring handshake crossings
# Ring to core carries request, write, address and write data. The request goes
# through a two-flop synchronizer and the rest are held stable until the
# acknowledge, so a one-period bound keeps them ahead of the synchronized request.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring carries acknowledge, ready and read data. Acknowledge and ready
# are synchronized in the ring domain and read data is held until the request
# falls, so the same one-period bound applies.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
