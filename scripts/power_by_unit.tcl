# Power by unit at TT

# Take the inputs from the environment where set
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set saif [expr {[info exists ::env(POWER_SAIF)] ? $::env(POWER_SAIF) : "$root/build/activity/workload.saif"}]
set scope [expr {[info exists ::env(POWER_SAIF_SCOPE)] ? $::env(POWER_SAIF_SCOPE) : "spt_tile_tb/dut"}]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "$root/constraints/spt_tile_func.sdc"}]

# Share of flip-flops whose register the SAIF must name, and share of driven
# nets that it must reach. The workload SAIF reaches about 41% of the nets of a
# placed database and 46% after the tree, and a SAIF of the registers alone 30%
# and 34%. OpenSTA's own read_saif reaches under 1%, because the flat netlist
# joins generate scopes with a dot and renames every flip-flop.
set min_flop_share 0.90
set min_net_share 0.38

set units {u_spad u_stream gen_lane[*].u_lane u_noc u_config u_bcast u_ring}
set macro_counts {fakeram7_256x32 16 fakeram_256x128 2}

proc progress {message} {
  puts "power_by_unit: $message"
  flush stdout
}

proc fail {message} {
  puts "power_by_unit: FAIL $message"
  flush stdout
  exit 1
}

proc unescape {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

# First component of a flat instance name, where an escaped slash is no divider
proc head_of {name} {
  regexp {^((?:[^/\\]|\\.)*)(/?)} $name -> head divider
  return [list [unescape $head] [expr {$divider ne ""}]]
}

# Check the inputs
if {[catch {ord::get_db_block} block] || $block eq "NULL" || $block eq ""} {
  fail "no database loaded: run openroad -threads 4 -db DATABASE -exit scripts/power_by_unit.tcl"
}
foreach path [list $saif $sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
if {$spef ne "" && ![file readable $spef]} {
  fail "cannot read $spef"
}
progress "block [$block getName], [llength [$block getInsts]] instances"

# Parse the SAIF: one header item, instance or net a line, as the activity script writes it
progress "reading $saif"
set handle [open $saif]
set kinds {}
set instances {}
set prefix {}
set in_scope 0
set duration 0
set timescale ""
set activities [dict create]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^\(INSTANCE\s+(\S+)$} $text -> name]} {
    set name [unescape $name]
    lappend kinds INSTANCE
    lappend instances $name
    if {[join $instances /] eq $scope} {
      set in_scope 1
    } elseif {$in_scope} {
      lappend prefix $name[expr {[regexp {^gen_\w*(\[\d+\])*$} $name] ? "." : "/"}]
    }
    continue
  }
  if {$text in {(NET (SAIFILE}} {
    lappend kinds [string range $text 1 end]
    continue
  }
  if {$text eq ")"} {
    if {[lindex $kinds end] eq "INSTANCE"} {
      if {[join $instances /] eq $scope} {
        set in_scope 0
      } elseif {$in_scope} {
        set prefix [lrange $prefix 0 end-1]
      }
      set instances [lrange $instances 0 end-1]
    }
    set kinds [lrange $kinds 0 end-1]
    continue
  }
  if {[lindex $kinds end] eq "NET" && [regexp {^\((\S+)((?:\s*\([A-Z0-9]+\s+\d+\))+)\)$} $text -> name values]} {
    if {$in_scope} {
      set counts [dict create T1 0 TC 0]
      foreach {- key value} [regexp -all -inline {\(([A-Z0-9]+)\s+(\d+)\)} $values] {
        dict set counts $key $value
      }
      dict set activities [join $prefix {}][unescape $name] [list [dict get $counts TC] [dict get $counts T1]]
    }
    continue
  }
  if {[regexp {^\(DURATION\s+(\d+)\)$} $text -> duration]} {
    continue
  }
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)$} $text -> scale unit]} {
    set timescale [expr {$scale * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    continue
  }
  if {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\s.*\)$} $text]} {
    continue
  }
  fail "$saif line $line_number not understood: $text"
}
close $handle
if {[llength $kinds]} {
  fail "$saif ends inside [join $kinds { }]"
}
if {$duration <= 0 || $timescale eq ""} {
  fail "$saif has no usable DURATION and TIMESCALE"
}
if {![dict size $activities]} {
  fail "$saif has no nets below $scope"
}
set seconds [expr {$duration * $timescale}]
progress "[dict size $activities] net bits below $scope over [format %.1f [expr {$seconds * 1e9}]] ns"

# Read the TT libraries
set libraries {}
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*]]
    if {![llength $found]} {
      fail "no TT Liberty file for $family $vt in $platform/lib/NLDM"
    }
    lappend libraries {*}$found
  }
}
foreach macro [dict keys $macro_counts] {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
progress "reading [llength $libraries] TT Liberty files"
foreach library $libraries {
  read_liberty $library
}

# Time with propagated clocks once the tree is built
set clock_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr count
    }
  }
  set clock_pins [expr {max($clock_pins, $count)}]
}
set ::clock_tree_built [expr {$clock_pins <= 16}]
progress "clock tree [expr {$::clock_tree_built ? "built" : "not built"}] (a port drives at most $clock_pins clock pins)"
progress "reading $sdc"
read_sdc $sdc
if {![llength [all_clocks]]} {
  fail "no clock after reading $sdc"
}

# Read or estimate parasitics
if {$spef ne ""} {
  progress "reading $spef"
  read_spef $spef
} else {
  progress "estimating parasitics from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Give rates per period of the fastest clock
# The ASAP7 libraries set the time unit to 1 ps, so a period outside 100 ps to
# 1 us means another unit and would scale every rate.
set clock [lindex [all_clocks] 0]
foreach candidate [all_clocks] {
  if {[get_property $candidate period] < [get_property $clock period]} {
    set clock $candidate
  }
}
set period_ps [get_property $clock period]
if {$period_ps < 100 || $period_ps > 1e6} {
  fail "clock [get_name $clock] has a period of $period_ps, which is not in ps"
}
set period [expr {$period_ps * 1e-12}]

# Annotate flip-flop outputs by register name, QN at the opposite duty
set annotated [dict create]
proc annotate {pin_name activity inverted} {
  global annotated period seconds timescale clock
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0
  }
  lassign $activity toggles high
  set duty [expr {min(1.0, double($high) * $timescale / $seconds)}]
  if {$inverted} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -activity [expr {$toggles * $period / $seconds}] -duty $duty -clock $clock
  dict set annotated $pin_name 1
  return 1
}

progress "matching flip-flops, macro and clock gate outputs"
set flops 0
set flops_matched 0
set outputs_matched 0
set missed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set plain [unescape [$inst getName]]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    incr flops
    set stem [expr {[regexp {^(.*?)\$_[A-Z0-9_]+_$} $plain -> found] ? $found : $plain}]
    if {[dict exists $activities $stem]} {
      incr flops_matched
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set port [[$iterm getMTerm] getName]
          annotate $plain/$port [dict get $activities $stem] [expr {$port eq "QN"}]
        }
      }
    } elseif {[llength $missed] < 3} {
      lappend missed $stem
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set key $plain/[[$iterm getMTerm] getName]
      if {[dict exists $activities $key]} {
        incr outputs_matched [annotate $key [dict get $activities $key] 0]
      }
    }
  }
}
set flop_share [expr {$flops ? double($flops_matched) / $flops : 0.0}]
progress "$flops_matched of $flops flip-flops named in the SAIF ([format %.1f [expr {100 * $flop_share}]]%), $outputs_matched macro and clock gate outputs"
if {[llength $missed]} {
  progress "unmatched flip-flops, e.g. [join $missed {, }]"
}

# Give nets that keep an RTL name their activity at the driver
progress "matching nets by RTL name"
set clock_ports {}
foreach candidate [all_clocks] {
  foreach source [get_property $candidate sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set drivers [dict create]
set named 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [unescape [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [unescape [$bterm getName]]
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  set key [unescape [$net getName]]
  dict set drivers $key $driver
  if {![dict exists $annotated $driver] && $driver ni $clock_ports && [dict exists $activities $key]} {
    incr named [annotate $driver [dict get $activities $key] 0]
  }
}

# Count the nets that the SAIF reaches, also behind buffers and inverters,
# which pass the rate on unchanged
set repeater_input [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set repeater_input [unescape [$inst getName]] [unescape [[$iterm getNet] getName]]
      }
    }
  }
}
set direct 0
set behind 0
dict for {net driver} $drivers {
  if {[dict exists $annotated $driver]} {
    incr direct
    continue
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [string range $driver 0 [expr {[string last / $driver] - 1}]]
    if {![dict exists $repeater_input $inst] || ![dict exists $drivers [dict get $repeater_input $inst]]} {
      break
    }
    set driver [dict get $drivers [dict get $repeater_input $inst]]
    if {[dict exists $annotated $driver]} {
      incr behind
      break
    }
  }
}
set nets [dict size $drivers]
set net_share [expr {$nets ? double($direct + $behind) / $nets : 0.0}]
progress "$named more drivers by net name; of $nets driven nets $direct are annotated and $behind lie behind\
  repeaters of those ([format %.1f [expr {100 * $net_share}]]%)"

# Show OpenSTA's own count of annotated pins
sta::redirect_string_begin
report_activity_annotation
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string trim $line] ne ""} {
    progress "  $line"
  }
}

# Stop on a SAIF that reaches too little of the netlist
if {$flop_share < $min_flop_share} {
  fail "the SAIF names [format %.1f [expr {100 * $flop_share}]]% of the flip-flops, at least [expr {round(100 * $min_flop_share)}]% needed"
}
if {$net_share < $min_net_share} {
  fail "the SAIF reaches [format %.1f [expr {100 * $net_share}]]% of the driven nets, at least [expr {round(100 * $min_net_share)}]% needed"
}

# Compute power and add it up by unit
progress "propagating activity and computing power at TT"
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] design_internal design_switching design_leakage design_total
set rows [concat $units [dict keys $macro_counts] [list {clock tree} {scan enable tree} {spare cells} {other top-level cells}]]
foreach row $rows {
  dict set table $row {0 0 0 0 0}
}
set macros_found [dict create]
set lanes [dict create]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  lassign [head_of [$db_inst getName]] head nested
  if {[dict exists $macro_counts $master]} {
    set row $master
    dict incr macros_found $master
  } elseif {$nested && [regexp {^gen_lane\[\d+\]\.u_lane$} $head]} {
    set row {gen_lane[*].u_lane}
    dict set lanes $head 1
  } elseif {$nested && $head in $units} {
    set row $head
  } elseif {[regexp {^clk(buf|load|inv)} $head]} {
    set row {clock tree}
  } elseif {[string match scan_enable_* $head]} {
    set row {scan enable tree}
  } elseif {[string match spare_* $head]} {
    set row {spare cells}
  } else {
    set row {other top-level cells}
  }
  lassign [dict get $table $row] cells internal switching leakage total
  lassign [sta::instance_power $inst $scene] add_internal add_switching add_leakage add_total
  dict set table $row [list [incr cells] [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] \
    [expr {$leakage + $add_leakage}] [expr {$total + $add_total}]]
}

# Check the sum and the macro counts
set sum 0.0
foreach row $rows {
  set sum [expr {$sum + [lindex [dict get $table $row] 4]}]
}
if {$design_total <= 0 || abs($sum - $design_total) > 0.01 * $design_total} {
  fail "the units add up to [format %.3f [expr {$sum * 1e3}]] mW, the design total is [format %.3f [expr {$design_total * 1e3}]] mW"
}
dict for {macro count} $macro_counts {
  set found [expr {[dict exists $macros_found $macro] ? [dict get $macros_found $macro] : 0}]
  if {$found != $count} {
    fail "$found $macro macros, the tile has $count"
  }
}
foreach unit $units {
  if {![lindex [dict get $table $unit] 0]} {
    fail "no cell belongs to $unit"
  }
}

# Report
puts [format "%-22s %8s %10s %10s %10s %10s %7s" unit cells "internal" "switching" "leakage" "total mW" share]
foreach row $rows {
  lassign [dict get $table $row] cells internal switching leakage total
  puts [format "%-22s %8d %10.3f %10.3f %10.3f %10.3f %6.1f%%" $row $cells [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100 * $total / $design_total}]]
}
puts [format "%-22s %8s %10.3f %10.3f %10.3f %10.3f %6.1f%%" total "" [expr {$design_internal * 1e3}] \
  [expr {$design_switching * 1e3}] [expr {$design_leakage * 1e3}] [expr {$design_total * 1e3}] 100.0]
set lane_total [lindex [dict get $table {gen_lane[*].u_lane}] 4]
progress "[dict size $lanes] lanes, [format %.3f [expr {$lane_total * 1e3 / max(1, [dict size $lanes])}]] mW each on average"
progress "done, [format %.2f [expr {$design_total * 1e3}]] mW at TT with the workload activity"
