# Router check on the pins of a notched die

set out_dir $::env(RESULTS_DIR)
file mkdir $out_dir

# Read the seven-layer kit and the four buffers
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog tests/cases/notch_pins.v
link_design notch_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Make an L of 21.6 x 15.12 um, its upper-right quarter notched, as the
# block's floorplan makes its own
set width 21.6
set height 15.12
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] \
    [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)

# List the routing obstructions that the floorplan puts over the notch
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getType] eq "ROUTING"} {
    puts "notch_pins: obstruction on [[$box getTechLayer] getName] from ([microns [$box xMin]],\
[microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]])"
  }
}

# Place two pins on each notch edge and two on each outer edge, on tracks,
# as the block's pin script does
set pins {
  a0 notch_vertical M4 10.092
  y0 notch_vertical M4 11.052
  a1 notch_horizontal M5 14.412
  y1 notch_horizontal M5 15.372
  a2 left M4 3.036
  y2 left M4 3.996
  a3 bottom M5 4.812
  y3 bottom M5 5.772
}
set edge_of [dict create]
foreach {name edge layer along} $pins {
  switch $edge {
    notch_vertical {set location [list [expr {$notch_x - 0.1}] $along]}
    notch_horizontal {set location [list $along [expr {$notch_y - 0.1}]]}
    left {set location [list 0.1 $along]}
    bottom {set location [list $along 0.1]}
  }
  if {$layer eq "M4"} {
    set size {0.2 0.024}
  } else {
    set size {0.024 0.2}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  dict set edge_of $name "$edge $layer"
}

# Place and route the buffers
global_placement -skip_io -density 0.3
detailed_placement
set_routing_layers -signal M2-M7
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/route_drc.rpt

# Run the router's check and sort its markers by pin
proc check_markers {report} {
  drt::check_drc -output_file $report
  set found [dict create]
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type: (\S+)} $line -> type]} {
      set current $type
    } elseif {[regexp {^srcs: net:(\S+)} $line -> net]} {
      dict lappend found $net $current
    }
  }
  close $channel
  return $found
}
set markers [check_markers $out_dir/check_drc.rpt]
set marked_notch 0
set marked_outer 0
foreach {name edge layer along} $pins {
  set types [expr {[dict exists $markers $name] ? [dict get $markers $name] : {}}]
  puts [format "notch_pins: %-3s on %-16s (%s): %s" $name $edge $layer \
    [expr {[llength $types] ? [join $types ", "] : "no marker"}]]
  if {[llength $types] && [string match notch* $edge]} {
    incr marked_notch
  } elseif {[llength $types]} {
    incr marked_outer
  }
}
set total [llength [concat {*}[dict values $markers]]]
puts "notch_pins: $total markers, on $marked_notch of 4 notch pins and $marked_outer of 4 outer pins"

# Open the pin layers' obstructions in a window around each notch pin and
# check the same wiring again
set window [expr {round(0.1 * $dbu)}]
set left [expr {round($notch_x * $dbu)}]
set bottom [expr {round($notch_y * $dbu)}]
set right [expr {round($width * $dbu)}]
set top [expr {round($height * $dbu)}]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M4 M5}} {
    odb::dbObstruction_destroy $obstruction
  }
}
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
odb::dbObstruction_create $block $m4 [expr {$left + $window}] $bottom $right $top
odb::dbObstruction_create $block $m5 $left [expr {$bottom + $window}] $right $top
set start $bottom
foreach {name edge layer along} $pins {
  set centre [expr {round($along * $dbu)}]
  if {$edge eq "notch_vertical"} {
    odb::dbObstruction_create $block $m4 $left $start [expr {$left + $window}] [expr {$centre - $window}]
    set start [expr {$centre + $window}]
  }
}
odb::dbObstruction_create $block $m4 $left $start [expr {$left + $window}] $top
set start $left
foreach {name edge layer along} $pins {
  set centre [expr {round($along * $dbu)}]
  if {$edge eq "notch_horizontal"} {
    odb::dbObstruction_create $block $m5 $start $bottom [expr {$centre - $window}] [expr {$bottom + $window}]
    set start [expr {$centre + $window}]
  }
}
odb::dbObstruction_create $block $m5 $start $bottom $right [expr {$bottom + $window}]
set opened [check_markers $out_dir/check_drc_opened.rpt]
puts "notch_pins: [llength [concat {*}[dict values $opened]]] markers with the obstructions opened 0.1 um around\
the notch pins"

# Fail unless the markers are those of the block's notch pins
if {$marked_notch != 4 || $marked_outer != 0 || $total != 8 || [dict size $opened] != 0} {
  puts "notch_pins: the router no longer marks exactly the notch pins"
  exit 1
}
puts "notch_pins: the router marks each pin on a notch edge, and only those"
