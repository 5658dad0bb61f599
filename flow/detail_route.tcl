# Detailed route with snapshots

source $::env(SCRIPTS_DIR)/load.tcl

# Find the newest snapshot of an earlier run on the same global route
# A pass over the whole tile takes about an hour, more than a session can
# lose, so the router writes the database after every pass and a new run
# starts from the last one. The router then treats the wires as its initial
# routing and reroutes only where the checker finds violations.
set ::snapshots $::env(RESULTS_DIR)/drt_snapshots
set latest ""
foreach folder [lsort -dictionary [glob -nocomplain -type d -directory $::snapshots run*]] {
  foreach snapshot [lsort -dictionary [glob -nocomplain -directory $folder drt_iter*.odb]] {
    set latest $snapshot
  }
}

# Load the global route or the snapshot
if {$latest eq ""} {
  puts "Detailed route: starting from 5_1_grt.odb"
  load_design 5_1_grt.odb 5_1_grt.sdc
} else {
  puts "Detailed route: resuming from [file tail [file dirname $latest]]/[file tail $latest]"
  load_design [string range $latest [expr {[string length $::env(RESULTS_DIR)] + 1}] end] 5_1_grt.sdc
}
if {![grt::have_routes]} {
  utl::error FLW 971 "The database has no global route guides"
}
set_propagated_clock [all_clocks]

# Number this run's snapshot folders after the earlier ones
set ::run [llength [glob -nocomplain -type d -directory $::snapshots run*_0]]
set ::round 0

proc route_round {} {
  set folder [format "%s/run%02d_%d" $::snapshots $::run $::round]
  file mkdir $folder
  detailed_route_debug -snapshot_dir $folder
  set_debug_level DRT snapshot 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5
  puts "Detailed route: round $::round ends with [drt::detailed_route_num_drvs] violations"
  incr ::round
}

# Route to the router's own convergence
route_round

# Repair antennas and route again
set limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
for {set repair 0} {$repair < $limit} {incr repair} {
  if {![repair_antennas]} {
    break
  }
  route_round
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  utl::error FLW 972 "The design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
