# Strap track shares

source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limits {M6 20.0 M7 30.0}

# Crossings of a rectilinear polygon with a line at a coordinate, as spans
proc polygon_spans {points axis coordinate} {
  set crossings {}
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$axis eq "y" && $x1 == $x2 && $coordinate >= min($y1, $y2) && $coordinate < max($y1, $y2)} {
      lappend crossings $x1
    } elseif {$axis eq "x" && $y1 == $y2 && $coordinate >= min($x1, $x2) && $coordinate < max($x1, $x2)} {
      lappend crossings $y1
    }
  }
  set spans {}
  foreach {low high} [lsort -integer $crossings] {
    lappend spans [list $low $high]
  }
  return $spans
}

# Total length of a list of spans after merging overlaps
proc merged_length {spans} {
  set total 0
  set start 0
  set end 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $end} {
      incr total [expr {$end - $start}]
      set start $low
      set end $high
    } elseif {$high > $end} {
      set end $high
    }
  }
  return [expr {$total + $end - $start}]
}

# Clip spans to the core's spans on the same track
proc clip {spans limits} {
  set clipped {}
  foreach span $spans {
    foreach limit $limits {
      set low [expr {max([lindex $span 0], [lindex $limit 0])}]
      set high [expr {min([lindex $span 1], [lindex $limit 1])}]
      if {$high > $low} {
        lappend clipped [list $low $high]
      }
    }
  }
  return $clipped
}

# Collect the supply shapes of each layer, via metal included
set shapes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set boxes [$sbox getViaBoxes]
      } else {
        set boxes [list $sbox]
      }
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          dict lappend shapes [$layer getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
  }
}

# Inset the die polygon by the core margins, since the database keeps only
# the core's bounding box
proc core_polygon {block} {
  set die [[$block getDieAreaPolygon] getPoints]
  set die_box [$block getDieArea]
  set core_box [$block getCoreArea]
  set margin_x [expr {[$core_box xMin] - [$die_box xMin]}]
  set margin_y [expr {[$core_box yMin] - [$die_box yMin]}]
  set count [llength $die]
  set area 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $die $i] x1 y1
    lassign [lindex $die [expr {($i + 1) % $count}]] x2 y2
    set area [expr {$area + $x1 * $y2 - $x2 * $y1}]
  }
  set turn [expr {$area > 0 ? 1 : -1}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $die [expr {($i - 1 + $count) % $count}]] x0 y0
    lassign [lindex $die $i] x1 y1
    lassign [lindex $die [expr {($i + 1) % $count}]] x2 y2
    set normal_x [expr {$turn * (-($y1 - $y0 > 0) + ($y1 - $y0 < 0) - ($y2 - $y1 > 0) + ($y2 - $y1 < 0))}]
    set normal_y [expr {$turn * (($x1 - $x0 > 0) - ($x1 - $x0 < 0) + ($x2 - $x1 > 0) - ($x2 - $x1 < 0))}]
    lappend points [list [expr {$x1 + $margin_x * $normal_x}] [expr {$y1 + $margin_y * $normal_y}]]
  }
  return $points
}

set core_points [core_polygon $block]
puts "report_straps: core [join $core_points {, }]"
set report {}
lappend report [format "%-6s %-10s %8s %12s %12s %8s %8s" \
  layer direction tracks "length um" "taken um" "share %" "limit %"]
foreach layer_name [lsort [dict keys $shapes]] {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "report_straps: $layer_name has supply shapes but no tracks"
  }

  # Horizontal layers have tracks at y coordinates, vertical ones at x
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set across_axis y
  } else {
    set tracks [$grid getGridX]
    set across_axis x
  }
  set tracks [lsort -integer -unique $tracks]

  # A track is taken where a wire of least width on it would come closer to
  # a supply shape than the spacing that the shape's width needs
  set half_wire [expr {[$layer getWidth] / 2}]
  set taken [dict create]
  foreach shape [dict get $shapes $layer_name] {
    lassign $shape x1 y1 x2 y2
    if {$across_axis eq "y"} {
      lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
    } else {
      lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
    }
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set reach [expr {[$layer getSpacing $width [expr {max($x2 - $x1, $y2 - $y1)}]] + $half_wire}]
    set first [expr {[lsearch -bisect -integer -sorted $tracks [expr {$across_low - $reach}]] + 1}]
    set final [lsearch -bisect -integer -sorted $tracks [expr {$across_high + $reach - 1}]]
    for {set index $first} {$index <= $final} {incr index} {
      dict lappend taken [lindex $tracks $index] [list $along_low $along_high]
    }
  }

  # Sum over the tracks that cross the core
  set total 0
  set blocked 0
  set count 0
  foreach track $tracks {
    set core_spans [polygon_spans $core_points $across_axis $track]
    if {[llength $core_spans] == 0} {
      continue
    }
    incr count
    incr total [merged_length $core_spans]
    if {[dict exists $taken $track]} {
      incr blocked [merged_length [clip [dict get $taken $track] $core_spans]]
    }
  }
  set share [expr {100.0 * $blocked / $total}]
  set limit [expr {[dict exists $limits $layer_name] ? [dict get $limits $layer_name] : "-"}]
  lappend report [format "%-6s %-10s %8d %12.1f %12.1f %8.2f %8s" $layer_name \
    [string tolower [$layer getDirection]] $count [expr {double($total) / $dbu}] \
    [expr {double($blocked) / $dbu}] $share $limit]
  if {$limit ne "-" && $share > $limit} {
    lappend report "$layer_name straps take more than the specification's $limit% of tracks"
  }
}

# Show the spacing of each rail's M7 straps
foreach net_name {VDD VSS} {
  set centres {}
  foreach shape [dict get $shapes M7] {
    lassign $shape x1 y1 x2 y2 net
    if {$net eq $net_name && ($y2 - $y1) > ($x2 - $x1)} {
      lappend centres [expr {($x1 + $x2) / 2}]
    }
  }
  set centres [lsort -unique -integer $centres]
  set steps {}
  for {set i 1} {$i < [llength $centres]} {incr i} {
    lappend steps [expr {double([lindex $centres $i] - [lindex $centres [expr {$i - 1}]]) / $dbu}]
  }
  lappend report "M7 $net_name straps: [llength $centres], apart by [lsort -unique -real $steps] um"
}

set output [open $::env(RESULTS_DIR)/1_floorplan/straps.txt w]
foreach line $report {
  puts $line
  puts $output $line
}
close $output
