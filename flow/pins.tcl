# Pin placement

# Each edge takes its ports in the pin order file's order, buses from bit 0:
# the notch edges from the inner corner outward, the bottom edge from west to
# east and the left edge from south to north. Pins go one by one through
# place_pin, because the pin placer's regions name only the four sides of the
# bounding box and not the notch edges.
set pin_length 0.2
set corner_clearance $margin
set macro_clearance 1.0

# Read the pin order
set order_file [file join [file dirname [info script]] pin_order.csv]
set channel_id [open $order_file r]
gets $channel_id header
set edge_ports [dict create]
set edge_layer [dict create]
while {[gets $channel_id line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] edge layer port
  dict set edge_layer $edge $layer
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list -1 $name]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    error "pins: $port in the pin order matches no port"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    dict lappend edge_ports $edge [lindex $bit 1]
  }
}
close $channel_id

# Check that every port has exactly one place
set placed_names [concat {*}[dict values $edge_ports]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set count [llength [lsearch -all -exact $placed_names [$bterm getName]]]
  if {$count != 1} {
    error "pins: port [$bterm getName] appears $count times in the pin order"
  }
}

# Find the free stretch of the west edge between the bank groups, and the
# east end of the lower bank group on the bottom edge
set west_macros {}
set bottom_east $core_left
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[microns [$box xMin]] <= $core_left + 0.01} {
    lappend west_macros [list [microns [$box yMin]] [microns [$box yMax]]]
  }
  if {[microns [$box yMin]] <= $core_bottom + 0.05} {
    set bottom_east [expr {max($bottom_east, [microns [$box xMax]])}]
  }
}
set west_gap {0 0}
set previous_top $core_bottom
foreach extent [lsort -real -index 0 $west_macros] {
  lassign $extent low high
  if {$low - $previous_top > [lindex $west_gap 1] - [lindex $west_gap 0]} {
    set west_gap [list $previous_top $low]
  }
  set previous_top [expr {max($previous_top, $high)}]
}
if {$core_top - $previous_top > [lindex $west_gap 1] - [lindex $west_gap 0]} {
  set west_gap [list $previous_top $core_top]
}

# Edge: fixed coordinate, span along it, inward direction
set edges [dict create \
  left [list x 0.0 [expr {[lindex $west_gap 0] + $macro_clearance}] \
    [expr {[lindex $west_gap 1] - $macro_clearance}] 1] \
  bottom [list y 0.0 [expr {$bottom_east + $macro_clearance}] [expr {$width - $corner_clearance}] 1] \
  notch_vertical [list x $notch_x [expr {$notch_y + $corner_clearance}] [expr {$height - $corner_clearance}] -1] \
  notch_horizontal [list y $notch_y [expr {$notch_x + $corner_clearance}] [expr {$width - $corner_clearance}] -1]]

# Place the pins of each edge on its layer's tracks
dict for {edge names} $edge_ports {
  lassign [dict get $edges $edge] fixed_axis fixed span_start span_end inward
  set layer_name [dict get $edge_layer $edge]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$fixed_axis eq "x"} {
    set tracks [$grid getGridY]
    set size [list $pin_length [microns [$layer getWidth]]]
  } else {
    set tracks [$grid getGridX]
    set size [list [microns [$layer getWidth]] $pin_length]
  }
  set track_origin [microns [lindex $tracks 0]]
  set track_step [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set count [llength $names]
  set step [expr {($span_end - $span_start) / $count}]
  if {$step < 2 * $track_step} {
    error "pins: $count pins do not fit on edge $edge ($span_start to $span_end um)"
  }
  puts [format "pins: %d on %s (%s), %.3f to %.3f um, every %.3f um" \
    $count $edge $layer_name $span_start $span_end $step]
  set index 0
  foreach name $names {
    set along [expr {$span_start + ($index + 0.5) * $step}]
    set along [expr {$track_origin + round(($along - $track_origin) / $track_step) * $track_step}]
    set across [expr {$fixed + $inward * $pin_length / 2.0}]
    if {$fixed_axis eq "x"} {
      set location [list $across $along]
    } else {
      set location [list $along $across]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}
