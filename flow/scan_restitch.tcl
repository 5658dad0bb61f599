# Scan chains stitched again by clock leaf, once the tree is built
#
# Placement stitches the chains along a serpentine of 5 um bands, before the
# tree exists. The tree then clusters the flops by location in its own way,
# and four in five chain links join flops on different leaf nets. At FF a
# link between two flops of one leaf has about 25 ps of hold slack before
# margin, from clock to QN against the SI hold time, while a link between
# leaves also carries their skew. In r30's tree no link within a leaf needed
# a hold buffer and 8,362 of 21,767 links between leaves did; they are most of
# the tree stage's 10,632 hold buffers (4.2% of the cell area).
#
# This script keeps each chain's domain and the chains' lengths. It lists the
# flops of each domain in the order of the placement's chains, groups them by
# the net on their clock pin, orders the groups by the median position of
# their flops in that list, walks each group from flop to nearest flop
# starting next to the previous group's last one, and cuts the list into the
# same number of chains again. Only the links between groups then cross a
# leaf. On r30's tree the links' length rose from 54.5 to 80.8 mm in all;
# ordering each group by its position in the list instead gave 108.7 mm.
# Placement buffers left without a load are removed.

set block [ord::get_db_block]

proc restitch_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc restitch_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc restitch_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The load on a net whose buffers lead to a port: the port itself, or the
# buffer input on that net
proc restitch_exit {net port depth} {
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [restitch_is_buffer [$iterm getInst]]} {
      if {[restitch_exit [[restitch_output [$iterm getInst]] getNet] $port [expr {$depth + 1}]] ne ""} {
        return [list pin $iterm]
      }
    }
  }
  return ""
}

# The scan flop or port that feeds a scan input, through buffers
proc restitch_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![restitch_is_buffer $inst]} {
      return ""
    }
    set net [[restitch_input $inst] getNet]
  }
  return ""
}

# Trace the chains backwards from every scan input
set chain_count $::env(TILE_SCAN_CHAINS)
set successor [dict create]
set heads [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr flop_count
  set source [restitch_source [$inst findITerm SI]]
  if {![llength $source]} {
    utl::error FLW 944 "Scan restitch: no scan flop or port found behind [$inst getName]/SI"
  }
  lassign $source kind what
  if {$kind eq "port"} {
    dict set heads $what $inst
  } else {
    dict set successor [$what getName] $inst
  }
}

set chains {}
set entry_nets {}
set exit_pins {}
for {set k 0} {$k < $chain_count} {incr k} {
  if {![dict exists $heads "scan_in\[$k\]"]} {
    utl::error FLW 945 "Scan restitch: scan_in\[$k\] feeds no scan flop"
  }
  set inst [dict get $heads "scan_in\[$k\]"]
  lappend entry_nets [[$inst findITerm SI] getNet]
  set chain {}
  while {1} {
    lappend chain $inst
    if {![dict exists $successor [$inst getName]]} {
      break
    }
    set inst [dict get $successor [$inst getName]]
  }
  # The last flop's QN reaches scan_out[k], directly or through buffers
  set exit [restitch_exit [[$inst findITerm QN] getNet] "scan_out\[$k\]" 0]
  if {$exit eq ""} {
    utl::error FLW 946 "Scan restitch: chain $k ends on [$inst getName], which does not reach scan_out\[$k\]"
  }
  lappend exit_pins $exit
  lappend chains $chain
}
set traced [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
if {$traced != $flop_count} {
  utl::error FLW 947 "Scan restitch: $traced of $flop_count scan flops traced on $chain_count chains"
}

# Group one domain's flops by clock net and cut the list into chains again
proc restitch_order {flops parts} {
  set position [dict create]
  set groups [dict create]
  set index 0
  foreach inst $flops {
    dict set position [$inst getName] $index
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    incr index
  }
  set keyed {}
  dict for {leaf members} $groups {
    set places [lsort -integer [lmap inst $members {dict get $position [$inst getName]}]]
    lappend keyed [list [lindex $places [expr {[llength $places] / 2}]] $members]
  }
  # Within a group, walk to the nearest flop not yet taken, starting from the
  # one nearest the previous group's last flop
  set ordered {}
  set last ""
  foreach entry [lsort -integer -index 0 $keyed] {
    set rest [lindex $entry 1]
    while {[llength $rest]} {
      set best 0
      if {$last ne ""} {
        lassign [$last getLocation] x0 y0
        set best_distance -1
        for {set i 0} {$i < [llength $rest]} {incr i} {
          lassign [[lindex $rest $i] getLocation] x y
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
      }
      set last [lindex $rest $best]
      lappend ordered $last
      set rest [lreplace $rest $best $best]
    }
  }
  set result {}
  for {set k 0} {$k < $parts} {incr k} {
    set first [expr {$k * [llength $ordered] / $parts}]
    set last [expr {($k + 1) * [llength $ordered] / $parts - 1}]
    lappend result [lrange $ordered $first $last]
  }
  return [list $result [dict size $groups]]
}

# Chain 0 holds the ring domain, the others the core domain
lassign [restitch_order [lindex $chains 0] 1] ring_chains ring_groups
lassign [restitch_order [concat {*}[lrange $chains 1 end]] [expr {$chain_count - 1}]] core_chains core_groups
set new_chains [concat $ring_chains $core_chains]

# Count the links between leaf nets before and after
proc restitch_crossings {chains} {
  set crossings 0
  foreach chain $chains {
    for {set i 1} {$i < [llength $chain]} {incr i} {
      if {[[[lindex $chain $i-1] findITerm CLK] getNet] ne [[[lindex $chain $i] findITerm CLK] getNet]} {
        incr crossings
      }
    }
  }
  return $crossings
}
set before [restitch_crossings $chains]

# Rewire: every scan input leaves its net, then joins its new predecessor
set old_nets {}
foreach chain $chains {
  foreach inst $chain {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
}
foreach exit $exit_pins {
  lassign $exit kind object
  lappend old_nets [$object getNet]
  $object disconnect
}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $new_chains $k]
  while {[regexp {(^|[/.])stage1\$} [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  lset new_chains $k $chain
  set net [lindex $entry_nets $k]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [lindex $exit_pins $k 1] connect $net
}

# Remove the buffers that fed only scan inputs and now drive nothing
set removed 0
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap t [$net getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}]
  if {[llength $loads]} {
    continue
  }
  set driver [restitch_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![restitch_is_buffer $inst]} {
    continue
  }
  set input_net [[restitch_input $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend old_nets $input_net
  }
}

set after [restitch_crossings $new_chains]
set lengths [lmap chain $new_chains {llength $chain}]
puts [format "Scan restitch: %d flops on %d chains (%d to %d), %d and %d clock nets;\
  links between clock nets %d before, %d after; %d buffers removed" \
  $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  $ring_groups $core_groups $before $after $removed]
