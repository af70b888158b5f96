# Scan chain order by clock leaf

# The chains are stitched along the placement before the tree exists. A link
# between flip-flops under different leaves of the tree sees their skew and
# the derates of both branches, so hold repair gave nearly every such link a
# buffer, and links under one leaf none. Each chain is stitched again with
# the flip-flops of one leaf next to each other. It keeps its flip-flops and
# its ports, and so the length that the placement log lists.

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs behind a net, through buffers and inverters,
# each with the pin on the net through which it is reached
proc scan_reach {net} {
  set found {}
  set pending [list [list $net ""]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current entry
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm [expr {$entry eq "" ? $bterm : $entry}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set through [expr {$entry eq "" ? $iterm : $entry}]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $iterm]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $through]
          }
        }
      }
    }
  }
  return $found
}

# Pin that takes the chain's last flip-flop to its scan output: the input of
# the port buffer where that buffer drives the port alone, else the port.
# A buffer between the flip-flop and the port buffer can also drive
# functional loads, so its input must never be moved to another flip-flop.
proc scan_out_entry {port} {
  set net [$port getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1 && [is_repeater [[lindex $drivers 0] getInst]]} {
    foreach iterm [[[lindex $drivers 0] getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return $port
}

# Name of the cell that drives a flip-flop's clock pin
proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Links between flip-flops under different leaves
proc leaf_links {flops} {
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[clock_leaf [lindex $flops $i]] ne [clock_leaf [lindex $flops [expr {$i - 1}]]]} {
      incr count
    }
  }
  return $count
}

set chain 0
set links_before 0
set links_after 0
while {[set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {

  # Trace the chain from its scan input to its scan output
  set net [$in_port getNet]
  set flops {}
  while {1} {
    set found [scan_reach $net]
    set next [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $next] == 1 && [llength $ports] == 0} {
      set flop [lindex $next 0 1]
      if {[llength $flops] == 0} {
        set head_net [[$flop findITerm SI] getNet]
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $next] == 0 && [llength $ports] == 1
        && [[lindex $ports 0 1] getName] eq "scan_out\[$chain\]" && [llength $flops]} {
      set tail_entry [scan_out_entry [lindex $ports 0 1]]
      break
    } else {
      error "scan: chain $chain does not run as one path after [llength $flops] flip-flops"
    }
  }

  # Keep each synchronizer's first stage with the flip-flop behind it
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    if {[string match *first_stage* [$flop getName]] && $i + 1 < [llength $flops]} {
      incr i
      lappend units [list $flop [lindex $flops $i]]
    } else {
      lappend units [list $flop]
    }
  }

  # Group the units by clock leaf and order the groups by mean position
  set groups [dict create]
  set position_sums [dict create]
  set index 0
  foreach unit $units {
    set leaf [clock_leaf [lindex $unit 0]]
    dict lappend groups $leaf $unit
    dict incr position_sums $leaf $index
    incr index
  }
  set keyed {}
  dict for {leaf members} $groups {
    lappend keyed [list [expr {double([dict get $position_sums $leaf]) / [llength $members]}] $leaf]
  }
  set order {}
  set last [lindex $flops 0]
  foreach item [lsort -real -index 0 $keyed] {
    set members [dict get $groups [lindex $item 1]]

    # Take the group's units nearest first, from the last flip-flop stitched
    while {[llength $members]} {
      lassign [$last getLocation] last_x last_y
      set nearest 0
      set nearest_distance ""
      for {set i 0} {$i < [llength $members]} {incr i} {
        lassign [[lindex $members $i 0] getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
      }
      set unit [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order {*}$unit
      set last [lindex $unit end]
    }
  }

  # Stitch the new order between the same scan input and output
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $tail_entry disconnect
  set previous $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail_entry connect $previous

  set before [leaf_links $flops]
  set after [leaf_links $order]
  incr links_before $before
  incr links_after $after
  puts [format "scan: chain %2d, %4d flip-flops under %3d clock leaves, %4d links between leaves before and %3d after" \
    $chain [llength $flops] [dict size $groups] $before $after]
  incr chain
}
puts "scan: $chain chains stitched by clock leaf, links between leaves $links_before before and $links_after after"

# Remove the buffers and inverters that only fed scan inputs before
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set loaded 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        lappend outputs $net
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "scan: removed $removed buffers and inverters left without loads"
