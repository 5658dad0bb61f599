# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Load one corner and the database
if {[llength $::env(CORNERS)] != 1 || ![dict exists {slow ss typical tt fast ff} $::env(CORNERS)]} {
  utl::error FLW 990 "Views are written with one corner loaded (slow, typical or fast), not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Copy the functional SDC without its drivers and output loads
# write_timing_model counts a port's driving cell into every arc, so the top
# would see input delays 25 ps long and hold 23 ps better. It also adds the
# SDC's output load to the load of each output table: r23's SS model read its
# clock-to-output arcs 9.9 to 13.2 ps slower than OpenSTA at the same load,
# which is optimistic for hold at the next tile.
set sdc_in [open $::env(TILE_SDC_FUNC)]
set model_sdc $::env(OBJECTS_DIR)/views_model_$::env(CORNERS).sdc
set sdc_out [open $model_sdc w]
set dropped 0
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
puts "Views: $dropped set_driving_cell and set_load line(s) left out of $model_sdc"

# Constrain on the built tree
set ::clock_tree_built 1
source $model_sdc

# Name this corner's files
# The SDC runs at this level and sets names of its own, so these come after it.
set corner $::env(CORNERS)
set tag [dict get {slow ss typical tt fast ff} $corner]
set views $::env(TILE_VIEWS)
set parasitics $::env(TILE_VIEWS_PARASITICS)
file mkdir $views
puts "Views: $corner corner ($tag) from $::env(TILE_VIEWS_DB)"

# Stop on any driving cell left in the constraints
set written $::env(OBJECTS_DIR)/views_model_$corner.written.sdc
write_sdc -no_timestamp $written
set written_file [open $written]
set written_text [read $written_file]
close $written_file
if {[regexp {set_driving_cell} $written_text]} {
  utl::error FLW 991 "The model constraints still set a driving cell ($written)"
}
if {[regexp {set_load} $written_text]} {
  utl::error FLW 998 "The model constraints still set an output load ($written)"
}
puts "Views: no driving cell and no output load in the model constraints"

# Count signal nets without detailed routes
set unrouted 0
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "Views: $unrouted of $signal_nets signal nets have no detailed route"

# Annotate parasitics
# Estimated parasitics are for trying the views on a database that is not
# routed yet, and give no SPEF.
switch $parasitics {
  extracted {
    if {$unrouted > 0} {
      utl::error FLW 992 "$unrouted signal nets have no detailed route, so there is no SPEF to hand off"
    }
    set spef $::env(TILE_VIEWS_SPEF)
    if {![file exists $spef]} {
      utl::error FLW 993 "No extracted parasitics at $spef"
    }
    read_spef $spef
    report_parasitic_annotation
  }
  estimated {
    estimate_parasitics -global_routing
    puts "Views: parasitics estimated from global routes, no SPEF written"
  }
  default {
    utl::error FLW 994 "TILE_VIEWS_PARASITICS is '$parasitics', not extracted or estimated"
  }
}

# Record the mean clock arrival at the registers
# The port budgets count from it, and the Liberty model has no place for it.
set clocks {}
foreach clock {clk_core clk_ring} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    utl::error FLW 997 "$clock has no measured arrival at its registers"
  }
  lappend clocks [format {"%s": %.2f} $clock $mean]
  puts [format "Views: %s reaches its registers at %.2f ps on average" $clock $mean]
}
set record [open $views/spt_tile_${tag}_clocks.json w]
puts $record [format "{\"library\": \"spt_tile_%s\", \"corner\": \"%s\", \"parasitics\": \"%s\",\n \"mean_arrival_ps\": {%s}}" \
  $tag $corner $parasitics [join $clocks ", "]]
close $record

# Write the timing model
# The model holds the clock latency from the port, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
set model $views/spt_tile_$tag.lib
write_timing_model -scene $corner -library_name spt_tile_$tag -cell_name spt_tile $model

# Take the supply pins out of the model
# The writer lists VDD and VSS as signal inputs. The netlist has no such ports
# and the LEF gives them as supply pins, so the model leaves them out.
set model_file [open $model]
set text [read $model_file]
close $model_file
set supply_pins 0
foreach pin {VDD VSS} {
  incr supply_pins [regsub [format {\n\s*pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $pin] \
    $text "" text]
}
if {$supply_pins != 2} {
  utl::error FLW 995 "Expected one plain pin each for VDD and VSS in $model, found $supply_pins"
}
set model_file [open $model w]
puts $model_file "/* Generated by `make views` (flow/views.tcl) from the routed database, $tag corner. Do not edit. */"
puts -nonewline $model_file $text
close $model_file
puts "Views: $model"

# Hand off this corner's parasitics
# The platform has one set of extraction rules, so every corner carries the
# same extraction.
if {$parasitics eq "extracted"} {
  file copy -force $spef $views/spt_tile_$tag.spef
  puts "Views: $views/spt_tile_$tag.spef"
}

# Write the corner-free views once, in the slow session
if {$corner eq "slow"} {
  # Write the abstract
  # The writer obstructs every layer it finds in use, the straps' M8 and M9 and
  # the Vt implants too. Only M1 to M7 stay obstructed, so that the chip grid can
  # reach the M8 and M9 supply pins.
  set abstract $::env(OBJECTS_DIR)/views_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set lef_in [open $abstract]
  set lef_out [open $views/spt_tile.lef w]
  puts $lef_out "# Generated by `make views` (flow/views.tcl) from the routed database. Do not edit."
  set in_obstruction 0
  set keep 1
  set kept_layers {}
  foreach line [split [string trimright [read $lef_in] "\n"] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
      if {$keep} {
        lappend kept_layers $layer
      }
    }
    if {$keep} {
      puts $lef_out $line
    }
  }
  close $lef_in
  close $lef_out
  if {$kept_layers ne {M1 M2 M3 M4 M5 M6 M7}} {
    utl::error FLW 996 "The abstract obstructs $kept_layers, not M1 to M7"
  }
  puts "Views: $views/spt_tile.lef, obstructions on $kept_layers"

  # Write the netlist and the mode constraints
  write_verilog -remove_cells [find_physical_only_masters] $views/spt_tile.v
  file copy -force $::env(TILE_SDC_FUNC) $views/spt_tile_func.sdc
  file copy -force $::env(TILE_SDC_SHIFT) $views/spt_tile_shift.sdc
  puts "Views: netlist and SDC of both modes in $views"
}
