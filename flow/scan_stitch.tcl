# Scan chain stitching

# Give chains 0 to 15 the flip-flops on clk and chain 16 those on pclk, so
# that no chain crosses a clock domain. Each domain's flip-flops are cut into
# equal chains from one Hilbert-curve order of their placed locations. SDFH
# has only QN, so every link inverts.
set clock_chains {clk {0 15} pclk {16 16}}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Distance of a point along a Hilbert curve over a 2^order grid
proc hilbert_index {x y order} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Output net of a pin, made if the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set die [$block getDieArea]
set order 10
set scale [expr {double(1 << $order) / max([$die dx], [$die dy])}]

# Sort the scan flip-flops by clock domain
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $clock_chains $source]} {
    error "scan: [$inst getName] is clocked from '$source', which has no chains"
  }
  dict lappend domains $source $inst
  if {[string match *first_stage* [$inst getName]]} {
    lappend first_stages $inst
  }
}

# Pair each synchronizer's first stage with the flip-flop that it feeds.
# The pair stays together in its chain, so no chain ends on a first stage
# and its output reaches no other flip-flop.
set follower [dict create]
set followers {}
foreach inst $first_stages {
  set nets [list [[$inst findITerm QN] getNet]]
  set found ""
  for {set depth 0} {$depth < 3 && $found eq ""} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} {
          continue
        }
        set load [$iterm getInst]
        if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          set found $load
        } elseif {[llength [$load getITerms]] <= 4} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  if {$found eq ""} {
    error "scan: synchronizer stage [$inst getName] feeds no flip-flop"
  }
  dict set follower $inst $found
  lappend followers $found
}

set chains [dict create]
dict for {domain insts} $domains {
  lassign [dict get $clock_chains $domain] first_chain last_chain
  set chain_count [expr {$last_chain - $first_chain + 1}]

  # Order the flip-flops along the curve, each second stage behind its first
  set keyed {}
  foreach inst $insts {
    if {$inst in $followers} {
      continue
    }
    lassign [$inst getLocation] x y
    set key [hilbert_index [expr {int(($x - [$die xMin]) * $scale)}] \
      [expr {int(($y - [$die yMin]) * $scale)}] $order]
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
      lappend unit [dict get $follower $inst]
    }
    lappend keyed [list $key $unit]
  }
  set units {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend units [lindex $item 1]
  }

  # Cut the order into chains of equal length, never inside a pair
  set total [llength $insts]
  set chain $first_chain
  set links {}
  set position 0
  foreach unit $units {
    lappend links $unit
    incr position [llength $unit]
    set due [expr {($chain - $first_chain + 1) * $total / $chain_count}]
    if {$position >= $due || $position == $total} {
      dict set chains $chain $links
      set links {}
      incr chain
    }
  }
  if {$chain != $last_chain + 1} {
    error "scan: $domain gave [expr {$chain - $first_chain}] chains, not $chain_count"
  }
}

# Distance from an instance to a port's pin
proc port_distance {inst bterm} {
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
}

# Stitch each chain from scan_in to scan_out
set tie_cells {}
dict for {chain units} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # Run the chain so that its last flip-flop is the end nearer scan_out,
  # whose weak QN drives the port. Pairs keep their order.
  if {[port_distance [lindex $units 0 0] $out_port] < [port_distance [lindex $units end 0] $out_port]} {
    set units [lreverse $units]
  }
  set links [concat {*}$units]

  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  foreach inst $links {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # Move scan_out from the RTL's tie onto the last QN, keeping any port buffer
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "scan: scan_out\[$chain\] has no driver"
  }
  if {[string match TIE* [[$driver getMaster] getName]]} {
    $out_port disconnect
    $out_port connect $previous
    lappend tie_cells $driver
  } else {
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set tie_net [$input getNet]
    set tie ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      }
    }
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$driver getName], not from a tie cell"
    }
    $input disconnect
    $input connect $previous
    lappend tie_cells $tie
  }
  puts [format "scan: chain %2d on %-4s %5d flip-flops" $chain \
    [expr {$chain < 16 ? "clk" : "pclk"}] [llength $links]]
}

# Remove ties that now drive nothing
foreach tie [lsort -unique $tie_cells] {
  set used 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    puts "scan: removed [$tie getName], which drove only scan outputs"
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        break
      }
    }
  }
}
