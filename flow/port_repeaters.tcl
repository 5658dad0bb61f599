# Repeat long input port nets
# The scan enable port on the east edge drives the root of its buffer tree,
# which sits at the middle of the tree's loads, 151 um away. No repair sees
# that net in the functional mode, where scan_en is constant: r38 read 310.5 ps
# of slew at SS on the root's input at global route, against the library's
# limit of 320 ps, and r23's first-pass route 403.9 ps, the worst pin of its
# electrical check. An input port other than a clock whose loads see more than
# 80% of their slew limit gets a BUFx12f beside its pin, on the core side.
# Returns the count of such ports; with apply 0, only counts them.
# The kit's Liberty gives every input pin a limit of 320 ps (in the SDC's ps).
proc tile_port_repeaters {{apply 1}} {
  set limit 320.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set repeated 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    # The clock ports' nets are the roots of their trees
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [sta::find_net [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max] / $limit)}]
    }
    if {$worst <= 0.8} {
      continue
    }
    puts [format "Port repeater: %s, loads at %.0f%% of their slew limit" [$bterm getName] [expr {100 * $worst}]]
    incr repeated
    if {!$apply} {
      continue
    }
    # Beside the pin, 2 um inside the core
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
    # insert_buffer -location stops with a floating point exception in the
    # legalizer here, so the buffer is moved after it is inserted
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [sta::find_net [$net getName]] \
      -buffer_name port_repeater_$repeated -net_name port_repeater_net_$repeated
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} {
      utl::error FLW 948 "Port repeater: [$bterm getName] does not drive the new buffer"
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  return $repeated
}
