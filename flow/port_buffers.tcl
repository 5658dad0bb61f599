# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic. The flow
# buffers the ports at placement, but timing repair may take such a buffer out
# again: on r05, 15 ports met logic directly, scan_in[13] on a scan input
# among them. An input port other than a clock that meets a cell other than a
# buffer or a delay cell, and an output port that a cell other than a buffer
# drives, gets a buffer on its net. Returns the count of such ports; with
# apply 0, only counts them.
proc tile_buffer_ports {{apply 1}} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
        continue
      }
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set direct 1
      }
    }
    if {!$direct} {
      continue
    }
    if {!$apply} {
      incr buffered
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [sta::find_net [$net getName]] \
      -buffer_name port_buffer_$buffered -net_name port_buffer_net_$buffered
    incr buffered
  }
  return $buffered
}
