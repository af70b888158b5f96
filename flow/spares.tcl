# Spare cell clusters

# The clusters are placed after the first global placement, where every
# logic cell has its neighbourhood. Each logic cell must lie within
# SPARE_REACH_UM (Manhattan) of a cluster once placed for timing, and within
# SPARE_REGISTER_REACH_UM of a cluster that holds a spare register, so each
# cover is planned with the bins' half size and the clusters' own spread
# taken off.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set bin_um 2.0
set step_um 2.0
set spread_um 3.0
set bin [expr {round($bin_um * $micron)}]
set step [expr {round($step_um / $bin_um)}]
set cover_bins [expr {int(floor(($::env(SPARE_REACH_UM) - $bin_um - $spread_um) / $bin_um))}]
set register_cover_bins [expr {int(floor(($::env(SPARE_REGISTER_REACH_UM) - $bin_um - $spread_um) / $bin_um))}]

# Read the cluster's cells, the tie cell's fanout and the register group
set kinds {}
set register_kinds {}
set tie_master ""
set tie_fanout 0
set plan [open $::env(SPARE_CLUSTER)]
foreach line [split [read $plan] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "kind,*" $line]} {
    continue
  }
  lassign [split $line ","] kind master count group
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no cell $master in the libraries"
  }
  if {$kind eq "tie"} {
    set tie_master $master
    set tie_fanout $count
  } elseif {$group eq "register"} {
    lappend register_kinds [list $kind $master $count]
  } else {
    lappend kinds [list $kind $master $count]
  }
}
close $plan
if {$tie_master eq "" || $tie_fanout < 1} {
  error "spares: $::env(SPARE_CLUSTER) names no tie cell with its fanout"
}
foreach needed {flop mux} {
  if {[lsearch -index 0 $register_kinds $needed] < 0} {
    error "spares: $::env(SPARE_CLUSTER) names no $needed in the register group"
  }
}

# Collect the areas that a cluster must keep clear of
#
# A cluster keeps 6 um from every macro, 2 um beyond its 4 um halo, so that
# the rows at the macros' pins stay free for their logic and hold buffers,
# 3.5 um from the core's edges, where the ports' buffers stand at the pins,
# and out of the lower half of the AXI port registers' band.
set macro_clearance [expr {round(6.0 * $micron)}]
set edge_clearance [expr {round(3.5 * $micron)}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
      [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
  }
}
set core [$block getCoreArea]
set core_margin [expr {[$core xMin] - [[$block getDieArea] xMin]}]
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  set clearance [expr {$edge_clearance + $core_margin}]
  lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach region [$block getRegions] {
  if {[$region getName] ne "axi_registers"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set core_left [expr {[$core xMin] + $edge_clearance}]
set core_bottom [expr {[$core yMin] + $edge_clearance}]
set core_right [expr {[$core xMax] - $edge_clearance}]
set core_top [expr {[$core yMax] - $edge_clearance}]

proc spare_site_clear {x y} {
  global keep_out core_left core_bottom core_right core_top
  if {$x < $core_left || $x > $core_right || $y < $core_bottom || $y > $core_top} {
    return 0
  }
  foreach box $keep_out {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}

# Bin the rows that logic can take
#
# Repair, the clock tree and hold repair add cells after this step, so the
# cover takes every bin of the rows outside the macros' halos and the notch,
# not only those that the logic fills now.
set halo [expr {round(4.0 * $micron)}]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array unset occupied
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $bin / 2}]} {$x < [$box xMax]} {incr x $bin} {
    set free 1
    foreach area $taken {
      lassign $area left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set free 0
        break
      }
    }
    if {$free} {
      set occupied([expr {$x / $bin}],[expr {$y / $bin}]) 1
    }
  }
}
set open_bins [array size occupied]
set logic_cells [llength [$block getInsts]]

# Bins within a cover of a site
proc site_cover {column row reach_bins} {
  global occupied
  set covered {}
  for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
    set span [expr {$reach_bins - abs($dx)}]
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {[info exists occupied($key)]} {
        lappend covered $key
      }
    }
  }
  return $covered
}

# Choose sites for the hardest bins first
#
# The bin that fewest sites reach takes, of those sites, the one that covers
# most bins still open. This serves the narrow channels before the open
# areas, where any of many sites will do. Then each chosen site whose bins
# all have another chosen site is dropped, the sites that cover fewest
# first. The result is the chosen sites and the number of bins covered.
proc choose_sites {candidates reach_bins} {
  array set covers {}
  array set reached_by {}
  foreach site $candidates {
    lassign [split $site ","] column row
    set covered [site_cover $column $row $reach_bins]
    if {[llength $covered] == 0} {
      continue
    }
    set covers($site) $covered
    foreach key $covered {
      lappend reached_by($key) $site
    }
  }
  set open_keys {}
  foreach key [array names reached_by] {
    lappend open_keys [list $key [llength $reached_by($key)]]
  }
  array set done {}
  set chosen {}
  foreach entry [lsort -integer -index 1 $open_keys] {
    set key [lindex $entry 0]
    if {[info exists done($key)]} {
      continue
    }
    set best ""
    set best_fresh -1
    foreach site $reached_by($key) {
      set fresh 0
      foreach other $covers($site) {
        if {![info exists done($other)]} {
          incr fresh
        }
      }
      if {$fresh > $best_fresh} {
        set best $site
        set best_fresh $fresh
      }
    }
    lappend chosen $best
    foreach other $covers($best) {
      set done($other) 1
    }
  }

  array set times {}
  set ranked {}
  foreach site $chosen {
    foreach key $covers($site) {
      incr times($key)
    }
    lappend ranked [list $site [llength $covers($site)]]
  }
  set kept {}
  foreach entry [lsort -integer -index 1 $ranked] {
    set site [lindex $entry 0]
    set needed 0
    foreach key $covers($site) {
      if {$times($key) < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $site
    } else {
      foreach key $covers($site) {
        incr times($key) -1
      }
    }
  }
  return [list $kept [array size done]]
}

# Choose the clusters' sites among the clear ones, then the clusters that
# also hold a spare register among those
set candidates {}
set columns [expr {[$core xMax] / $bin + 1}]
set rows [expr {[$core yMax] / $bin + 1}]
for {set column 0} {$column < $columns} {incr column $step} {
  for {set row 0} {$row < $rows} {incr row $step} {
    if {[spare_site_clear [expr {$column * $bin + $bin / 2}] [expr {$row * $bin + $bin / 2}]]} {
      lappend candidates $column,$row
    }
  }
}
lassign [choose_sites $candidates $cover_bins] chosen covered_bins
lassign [choose_sites $chosen $register_cover_bins] register_sites register_covered_bins
set uncovered [expr {$open_bins - $covered_bins}]
set register_uncovered [expr {$open_bins - $register_covered_bins}]

# Place each cluster's cells in rows centred on its site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells_per_row 4
set clock_root [[$block findBTerm clk] getNet]
set scan_enable_root [[$block findBTerm scan_en] getNet]
set register_groups 0
set clocked_cells {}
set spare_cells {}
set spare_area 0
set cluster 0
foreach site [lsort -dictionary $chosen] {
  lassign [split $site ","] column row
  set centre_x [expr {$column * $bin + $bin / 2}]
  set centre_y [expr {$row * $bin + $bin / 2}]
  set prefix [format "spare_%02d" $cluster]

  # Join the group of a region that holds the site, such as the AXI
  # registers' band. Outside the group, legalization pushed a cluster sited
  # in the band's upper half out of it, up to 5 um, and logic in the band's
  # bottom row then lay 22 um from a kind.
  set site_group ""
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y > [$box yMin] && $centre_y < [$box yMax]} {
        set site_group $group
      }
    }
  }
  set members {}
  foreach entry $kinds {
    lassign $entry kind master count
    for {set index 1} {$index <= $count} {incr index} {
      lappend members [list ${prefix}_${kind}_$index $master]
    }
  }

  # Tie every input low, at most tie_fanout inputs on each tie cell
  set inputs {}
  foreach member $members {
    lassign $member name master
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend inputs {*}[lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
  }
  # Add the register group. Its flip-flop is a sink of the clk tree from the
  # start and a link of a scan chain, with D tied low. Behind a spare clock
  # gate with its enable tied low, sign-off found no clock at the flip-flop
  # in either mode (run R22), so a fix loads it through the group's
  # multiplexer instead.
  if {$site in $register_sites} {
    foreach entry $register_kinds {
      lassign $entry kind master count
      for {set index 1} {$index <= $count} {incr index} {
        set name ${prefix}_${kind}_$index
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        lappend members [list $name $master]
        if {$kind eq "flop"} {
          [$inst findITerm CLK] connect $clock_root
          [$inst findITerm SE] connect $scan_enable_root
          lappend inputs [$inst findITerm D]
          lappend clocked_cells $name
        } else {
          lappend inputs {*}[lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
          }]
        }
      }
    }
    incr register_groups
  }

  set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set index 1} {$index <= $ties} {incr index} {
    set name ${prefix}_tie_$index
    set inst [odb::dbInst_create $block [$db findMaster $tie_master] $name]
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {($index - 1) * $tie_fanout}] [expr {$index * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend members [list $name $tie_master]
  }

  set lines [expr {([llength $members] + $cells_per_row - 1) / $cells_per_row}]
  for {set line 0} {$line < $lines} {incr line} {
    set group [lrange $members [expr {$line * $cells_per_row}] [expr {($line + 1) * $cells_per_row - 1}]]
    set span 0
    foreach member $group {
      incr span [[[$block findInst [lindex $member 0]] getMaster] getWidth]
    }
    set x [expr {$centre_x - $span / 2}]
    set x [expr {$x - $x % $site_width}]
    set y [expr {$centre_y + ($line - $lines / 2) * $row_height}]
    set y [expr {$y - $y % $row_height}]
    foreach member $group {
      set inst [$block findInst [lindex $member 0]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # A flip-flop held don't-touch stops the tree builder
      if {[lindex $member 0] ni $clocked_cells} {
        $inst setDoNotTouch 1
      }
      lappend spare_cells $inst
      if {$site_group ne ""} {
        $site_group addInst $inst
      }
      set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      incr x [[$inst getMaster] getWidth]
    }
  }
  incr cluster
}
set spare_area [expr {$spare_area / $micron / $micron}]
puts [format "spares: %d clusters of %d gates and their ties, %d of them with a register group, %d cells, %.1f um2" \
  $cluster [expr {[llength $kinds] ? [tcl::mathop::+ {*}[lmap entry $kinds {lindex $entry 2}]] : 0}] \
  $register_groups [llength $spare_cells] $spare_area]
puts [format "spares: gates cover %d of %d bins of the rows within %.1f um of a site, registers %d within %.1f um, for %d cells" \
  $covered_bins $open_bins [expr {$cover_bins * $bin_um}] $register_covered_bins [expr {$register_cover_bins * $bin_um}] $logic_cells]
if {$uncovered > 0 || $register_uncovered > 0} {
  puts "spares: $uncovered bins of the rows lie beyond every gate site, $register_uncovered beyond every register site"
}

# Legalize the clusters with the logic and hold them there
#
# Fixed before the timing-driven placement, the clusters are obstacles that
# the logic flows round, and no later legalization or repair moves, sizes or
# removes them.
global_connect
detailed_placement
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}
