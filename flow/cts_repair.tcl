# SRAM clocks and timing repair after the clock tree

set block [ord::get_db_block]

# Buffer long clock wires
# Sink clustering can leave a leaf that spans half the tile (clk_ring has 100
# sinks from x 30 to 260 um), and the tree's own repair leaves 165 ps of slew
# there. A shorter limit keeps every clock pin near 60 ps at TT. A limit of
# 35 um added 225 buffers, raised the mean arrival from 449 to 565 ps and cost
# the clock gate enables 40 ps of setup in r07, so it stays at 50 um.
repair_clock_nets -max_wire_length $::env(TILE_CLOCK_WIRE_LENGTH)

# Follow a clock net down through tree buffers, stopping at clock gates, and
# return each register clock pin found with its location
proc ungated_registers {root} {
  set registers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [list $iterm {*}[$inst getLocation]]
      }
    }
  }
  return $registers
}

# Buffer that drives a net, or nothing for a port or another cell
proc driver_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Input and output pins of a buffer
proc buffer_pins {inst} {
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set pins input $iterm
    } elseif {[$iterm isOutputSignal]} {
      dict set pins output $iterm
    }
  }
  return $pins
}

# Hang each SRAM clock pin on the register tree
# Each macro gets a buffer of its own, of the leaf buffer's cell, fed two tree
# levels above the leaf buffer of its nearest register. A net that runs down a
# channel, up to 45 um, gets triple width and spacing to cut the pin's slew
# (64.4 ps at TT in r05 with double). The linear macros have a register within
# 5 um, so their nets keep the default rule.
create_ndr -name sram_clock -width *3 -spacing *3

# Widen the ring clock tree
# The ring clock's 100 sinks span the tile, and its worst pin slew read
# 61.2 ps at TT on r06's estimate and 70.8 ps routed on r05, against 60 ps.
# Its tree nets get the triple-width rule too.
set ring_nets [list [[$block findBTerm clk_ring] getNet]]
set widened 0
while {[llength $ring_nets]} {
  set net [lindex $ring_nets 0]
  set ring_nets [lrange $ring_nets 1 end]
  if {$widened} {
    assign_ndr -ndr sram_clock -net [$net getName]
  }
  incr widened
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [dict get [buffer_pins $inst] output]
      if {[$output getNet] ne "NULL"} {
        lappend ring_nets [$output getNet]
      }
    }
  }
}
puts "Ring clock: [expr {$widened - 1}] tree nets widened"
set trees [dict create]
set index 0
foreach entry $::tile_sram_clocks {
  lassign $entry macro_name root_name
  set macro [$block findInst $macro_name]
  set root [$block findNet $root_name]
  if {![dict exists $trees $root_name]} {
    dict set trees $root_name [ungated_registers $root]
  }
  set registers [dict get $trees $root_name]
  if {![llength $registers]} {
    utl::error FLW 961 "Clock net $root_name reaches no register without a clock gate"
  }

  # Find the nearest register
  set clock_pin [$macro findITerm clk]
  set pin_x [[$clock_pin getBBox] xMin]
  set pin_y [[$clock_pin getBBox] yMin]
  set best ""
  set best_distance 0
  foreach register $registers {
    lassign $register iterm x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  lassign $best register_pin register_x register_y
  set leaf [$register_pin getNet]

  # Find the leaf buffer and go two levels above it
  # The SRAM clock then arrives about two buffers ahead of the registers. In
  # r18, with one level, the SRAM outputs through the update unit missed setup
  # by 23.8 ps after the tree and 43.5 ps at global route, while the register
  # to SRAM input paths kept 257.7 ps of setup slack.
  set leaf_buffer [driver_buffer $leaf]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set feed $leaf
  if {$leaf_buffer ne ""} {
    set master [$leaf_buffer getMaster]
    set feed [[dict get [buffer_pins $leaf_buffer] input] getNet]
    for {set level 0} {$level < 2} {incr level} {
      set upper_buffer [driver_buffer $feed]
      if {$upper_buffer eq ""} {
        break
      }
      set feed [[dict get [buffer_pins $upper_buffer] input] getNet]
    }
  }

  # A bank's buffer goes to the mouth of its channel, below the clock pin, so
  # that the buffer drives only the wire inside the channel. On r04, with the
  # buffer at the register, the four bank clock pins farthest from their
  # register read 62 to 71 ps of slew at TT, over the 60 ps limit.
  set buffer_x $register_x
  set buffer_y $register_y
  if {[[$macro getMaster] getName] eq "fakeram7_256x32"} {
    set macro_box [$macro getBBox]
    set core_box [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set buffer_x $pin_x
    if {[$macro_box yMin] + [$macro_box yMax] > [$core_box yMin] + [$core_box yMax]} {
      set buffer_y [expr {[$macro_box yMin] - 2 * $dbu}]
    } else {
      set buffer_y [expr {[$macro_box yMax] + 1 * $dbu}]
    }
    set best_distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
  }

  # Add the macro's buffer, for detailed placement to legalize
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [dict get [buffer_pins $buffer] input] connect $feed
  [dict get [buffer_pins $buffer] output] connect $net
  $clock_pin connect $net
  if {$best_distance > 20 * [$block getDbUnitsPerMicron]} {
    assign_ndr -ndr sram_clock -net [$net getName]
  }
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %-48s from %s, buffer %.1f um away" $macro_name [$feed getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}

# Stitch the scan chains again by clock leaf
source [file join $::env(TILE_FLOW) scan_restitch.tcl]

# Time with the built tree
estimate_parasitics -placement
set ::clock_tree_built 1

# Buffer the scan enable
# The functional mode holds scan_en at 0, so its net carries no transition and
# no repair sees its 20,000 loads, which global route would then take as one
# net. Release it for one design repair, which builds its buffer tree.
source $::env(TILE_SDC_FUNC)
unset_case_analysis [get_ports scan_en]
repair_design_helper
source $::env(TILE_SDC_FUNC)
puts "Scan enable: [llength [[$block findNet scan_en] getITerms]] loads left on the port net"

# Balance the port registers
# Sign-off holds the registers on port paths within 45 ps (5% of the period)
# of the mean clock arrival. On r05, 15 of 868 lay more than 30 ps off at SS,
# most of them on gated branches or at the ends of scan chains. An early one
# gets a buffer of its own on its clock pin. A late one moves to the net above
# its leaf buffer, which is the same clock one buffer earlier.
set port_inputs [get_ports -filter "direction == input" {noc_* bcast_* ring_* scan_in*}]
set port_outputs [get_ports -filter "direction == output" {noc_* bcast_* ring_* scan_out*}]
set port_clock_pins [dict create]
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    dict set port_clock_pins [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    dict set port_clock_pins [get_full_name $pin] 1
  }
}
set latencies {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend latencies [get_property $pin arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
# Each round times the tree again and moves the registers that are still
# outside the window: an early one gets one more buffer in series, a late one
# moves one more level up while the net above is a buffer's. One BUFx2 on a
# lone clock pin adds about 17 ps at SS, and after one round the scan chain
# ends on early leaves of r39's tree still lay up to 37.7 ps early; a late
# register on a gated branch stays below the gate.
set port_window 20.0
set port_rounds 3
set delayed 0
set raised 0
for {set round 0} {$round < $port_rounds} {incr round} {
  set early {}
  set late {}
  foreach name [dict keys $port_clock_pins] {
    set pin [get_pins $name]
    if {[get_name [get_property $pin clocks]] ne "clk_core"} {
      continue
    }
    set offset [expr {[get_property $pin arrival_max_rise] - $mean_arrival}]
    if {$offset < -$port_window} {
      lappend early $pin
    } elseif {$offset > $port_window} {
      lappend late $pin
    }
  }

  # Raise the late ones first and time again before any buffer goes in,
  # because a raise between buffer insertions left the parasitics estimate
  # inconsistent (EST-0104 in r42). A register that an earlier round delayed
  # stays. So does a register on a leaf where late port registers are more
  # than a quarter of the loads, because the leaf itself is late there. In
  # r42 whole leaves of NoC port registers lay 33 ps late, and raising them
  # loaded the nets above so that the worst port register went from 48.8 to
  # 108 ps at SS in three rounds.
  set late_on_net [dict create]
  foreach pin $late {
    dict incr late_on_net [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
  set moved 0
  foreach pin $late {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf_buffer [driver_buffer [$iterm getNet]]
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set crowded [expr {4 * [dict get $late_on_net [[$iterm getNet] getName]] > $loads}]
    if {$leaf_buffer eq "" || $crowded || [string match port_clock_delay_* [$leaf_buffer getName]]} {
      continue
    }

    # Stop below a clock gate, whose ICGx1 output gave a raised register
    # 71.6 ps of clock slew at TT in r42
    set above [[dict get [buffer_pins $leaf_buffer] input] getNet]
    if {[driver_buffer $above] ne ""} {
      $iterm disconnect
      $iterm connect $above
      incr raised
      incr moved
    }
  }
  estimate_parasitics -placement

  # Delay the early ones
  foreach pin $early {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_$delayed
    incr delayed
    incr moved
  }
  estimate_parasitics -placement
  puts [format "Port registers, round %d: %d moved" $round $moved]
  if {!$moved} {
    break
  }
}
puts [format "Port registers: mean arrival %.1f ps, %d delay buffers, %d moves up one level" \
  $mean_arrival $delayed $raised]

# Repair setup and hold in the functional mode
repair_timing_helper

# Repair hold again
# One pass leaves about a third of the 13,000 failing hold endpoints, most of
# them scan inputs, and a second pass picks them up.
repair_timing_helper -hold

# Mend the scan inputs that hold repair leaves
# repair_timing -hold stops on a few scan inputs whose driver also feeds
# logic with little setup slack (RSZ-0064, 6.3 ps short at
# u_spad/gen_bank[5].u_bank/tag_lane[2] in r05). Each such pin gets a delay
# cell of its own, for up to six rounds. HB1xp67 alone left one scan input at
# -73 ps after three rounds in r07, so the later rounds use HB4xp67.
set mending_cells {HB1xp67 HB1xp67 HB4xp67 HB4xp67 HB4xp67 HB4xp67}
for {set round 0} {$round < [llength $mending_cells]} {incr round} {
  set mended 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set pin [get_property $path endpoint]
    if {![string match */SI [get_full_name $pin]]} {
      continue
    }
    insert_buffer -buffer_cell [lindex $mending_cells $round]_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name scan_hold_${round}_$mended -net_name scan_hold_${round}_$mended
    incr mended
  }
  puts "Scan hold mending, round $round: $mended pins"
  if {!$mended} {
    break
  }
  estimate_parasitics -placement
}

# Buffer the ports that repair left without one
source [file join $::env(TILE_FLOW) port_buffers.tcl]
puts "Port buffers: [tile_buffer_ports] ports buffered"

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect

# Report slack by corner
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_tile_timing.rpt w]
foreach corner {slow fast} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
  set line [format "After the tree, %s corner: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  puts $line
  puts $report $line
}
close $report
report_tns
