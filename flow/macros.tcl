# Macro placement, bank channels and the monitor keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Keep-out box from its size and its centre as fractions of the outline
lassign $::env(TILE_KEEPOUT) keepout_size keepout_x keepout_y
set keepout [list \
  [expr {$keepout_x * $width - $keepout_size / 2.0}] [expr {$keepout_y * $height - $keepout_size / 2.0}] \
  [expr {$keepout_x * $width + $keepout_size / 2.0}] [expr {$keepout_y * $height + $keepout_size / 2.0}]]
set clearance $::env(TILE_BANK_CLEARANCE)
set channel $::env(TILE_BANK_CHANNEL)
set min_gap $::env(TILE_MIN_GAP)
puts "Keep-out [format {%.2f %.2f %.2f %.2f} {*}$keepout]"

# Find the macros by master and index them by their generate loop
set linear {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {gen_macro\\?\[(\d+)\\?\]} $name -> index]} {
    dict set linear $index $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 911 "Macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $linear] != 2 || [dict size $banks] != 16} {
  utl::error FLW 912 "Expected 2 linear and 16 bank macros, found [dict size $linear] and [dict size $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set linear_master [[dict get $linear 0] getMaster]
set linear_width [expr {double([$linear_master getWidth]) / $dbu}]
set linear_height [expr {double([$linear_master getHeight]) / $dbu}]

# Gap between two boxes, zero where they touch or overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# MY and R180 put the pins on the east edge, R0 and MX on the west
proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([$box xMin] - round($x * $dbu)) > 1 || abs([$box yMin] - round($y * $dbu)) > 1} {
    utl::error FLW 913 "[$inst getName] did not land at $x $y"
  }
}

# Linear macros back to back beside the NoC band, vertically centred
# Their M4 pins sit 0.060 um above a multiple of 0.288 um from the macro's
# origin, and the M4 tracks 0.012 um above a multiple of 0.048 um, so the
# origin goes on a multiple of 0.048 um, and of the 0.27 um row height too:
# a step of 2.16 um. Off that grid the router finds no access to 534 pins.
set linear_step 2.16
set linear_x [expr {$core_x0 + $::env(TILE_NOC_BAND)}]
set linear_y [expr {round(($core_y0 + $core_y1 - $linear_height) / 2.0 / $linear_step) * $linear_step}]
put_macro [dict get $linear 0] $linear_x $linear_y R0
put_macro [dict get $linear 1] [expr {$linear_x + $linear_width}] $linear_y MY
set linear_east [expr {$linear_x + 2 * $linear_width}]

# Bank rows. Each unit is a pair of banks with their pins facing one channel,
# and units sit back to back. A row is an east group flush with the core edge
# and, where the keep-out forces a hole, a west group as close to the keep-out
# as it may sit. A channel mouth may not open toward the keep-out from nearer
# than the mouth depth, where the bank request registers and hold buffers go.
set ::unit_width [expr {2 * $bank_width + $channel}]
set ::bank_box_size [list $bank_width $bank_height $channel]
set ::keepout $keepout
set ::clearance $clearance
set ::mouth_depth $::env(TILE_MOUTH_DEPTH)

# Whether a group of units starting at x left keeps the rules at row height y
proc group_fits {left count y} {
  lassign $::bank_box_size bank_width bank_height channel
  lassign $::keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
  for {set unit 0} {$unit < $count} {incr unit} {
    set x [expr {$left + $unit * $::unit_width}]
    set west_box [list $x $y [expr {$x + $bank_width}] [expr {$y + $bank_height}]]
    set east_box [list [expr {$x + $bank_width + $channel}] $y [expr {$x + $::unit_width}] [expr {$y + $bank_height}]]
    if {[box_gap $west_box $::keepout] < $::clearance || [box_gap $east_box $::keepout] < $::clearance} {
      return 0
    }
    set mouth_distance [expr {$y > $keepout_y1 ? $y - $keepout_y1 : $keepout_y0 - $y - $bank_height}]
    if {$mouth_distance < $::mouth_depth && $x + $bank_width + $channel > $keepout_x0 && $x + $bank_width < $keepout_x1} {
      return 0
    }
  }
  return 1
}

set rows [list \
  [lmap index {0 1 2 3 4 5 6 7} {dict get $banks $index}] [expr {$core_y1 - $bank_height}] MY R0 \
  [lmap index {8 9 10 11 12 13 14 15} {dict get $banks $index}] $core_y0 R180 MX]
set channels {}
foreach {row_banks y west_orient east_orient} $rows {
  set lefts {}
  foreach east_count {4 3 2 1 0} {
    set east_left [expr {$core_x1 - $east_count * $::unit_width}]
    set west_count [expr {4 - $east_count}]
    if {![group_fits $east_left $east_count $y]} {
      continue
    }
    set west_left $east_left
    if {$west_count} {
      set west_width [expr {$west_count * $::unit_width}]
      set west_left [expr {$east_left - $min_gap - $west_width}]
      while {$west_left >= $linear_east + $min_gap && ![group_fits $west_left $west_count $y]} {
        set west_left [expr {$west_left - 0.054}]
      }
      if {$west_left < $linear_east + $min_gap} {
        continue
      }
    }
    for {set unit 0} {$unit < $west_count} {incr unit} {
      lappend lefts [expr {$west_left + $unit * $::unit_width}]
    }
    for {set unit 0} {$unit < $east_count} {incr unit} {
      lappend lefts [expr {$east_left + $unit * $::unit_width}]
    }
    break
  }
  if {![llength $lefts]} {
    utl::error FLW 914 "No legal place for the bank row at y $y"
  }
  puts "Bank row at y [format %.2f $y]: $east_count units at the east edge, $west_count west of the keep-out"

  foreach left $lefts {west east} $row_banks {
    put_macro $west $left $y $west_orient
    put_macro $east [expr {$left + $bank_width + $channel}] $y $east_orient
    lappend channels [list [expr {$left + $bank_width}] $y [expr {$left + $bank_width + $channel}] [expr {$y + $bank_height}]]
  }
}

# Channels carry routing only
foreach box $channels {
  odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]
}

# Monitor keep-out: no cells, and no M1 to M7 shapes
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# Split the rows around the keep-out and the channels, so that no tap or endcap lands there
proc split_rows {box} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 || [$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set origin_y [lindex [$row getOrigin] 1]
    set row_x0 [$row_box xMin]
    set row_x1 [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x0) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $origin_y $orient $direction $left_sites $site_width
    }
    set right_start [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_x1 - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start $origin_y $orient $direction $right_sites $site_width
    }
  }
}
split_rows $keepout_dbu
foreach box $channels {
  split_rows [lmap value $box {expr {round($value * $dbu)}}]
}

# Check the result: inside the core, no overlap, legal orientation, clearances
proc um_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set placed [concat [dict values $linear] [dict values $banks]]
foreach inst $placed {
  set name [$inst getName]
  lassign [um_box $inst] x0 y0 x1 y1
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    utl::error FLW 915 "$name has orientation [$inst getOrient], which turns its pins off a vertical edge"
  }
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    utl::error FLW 916 "$name lies outside the core"
  }
  if {$inst in [dict values $banks] && [box_gap [um_box $inst] $keepout] < $clearance - 0.001} {
    utl::error FLW 917 "$name is [format %.2f [box_gap [um_box $inst] $keepout]] um from the keep-out"
  }
  foreach other $placed {
    lassign [um_box $other] ox0 oy0 ox1 oy1
    if {$other ne $inst && min($x1, $ox1) - max($x0, $ox0) > 0.001 && min($y1, $oy1) - max($y0, $oy0) > 0.001} {
      utl::error FLW 918 "$name overlaps [$other getName]"
    }
  }
  puts [format "%-48s %-5s %8.2f %8.2f" $name [$inst getOrient] $x0 $y0]
}
puts "Bank channels: [llength $channels], keep-out clearance at least $clearance um"
