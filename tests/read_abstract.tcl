# Abstract read-back

set failures 0
proc fail {message} {
  puts "read_abstract: FAIL $message"
  incr ::failures
}

# Read the technology, with its OVERLAP layer, and the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster lsu]
if {$master eq "NULL"} {
  puts "read_abstract: FAIL $::env(ABSTRACT) holds no macro lsu"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "read_abstract: lsu is a %s macro, SIZE %.3f by %.3f um" [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Take the L from the OVERLAP obstruction, with the notch at the upper right
set overlap {}
set blocked {}
foreach box [$master getObstructions] {
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getType] eq "OVERLAP"} {
    lappend overlap $rect
  } else {
    dict lappend blocked $layer $rect
  }
}
if {![llength $overlap]} {
  puts "read_abstract: FAIL the abstract has no OVERLAP obstruction, so it gives no outline"
  exit 1
}
set notch_x 0
set notch_y 0
set area 0
foreach rect $overlap {
  lassign $rect x1 y1 x2 y2
  if {$y2 == $height} {
    set notch_x [expr {max($notch_x, $x2)}]
  }
  if {$x2 == $width} {
    set notch_y [expr {max($notch_y, $y2)}]
  }
  set area [expr {$area + wide($x2 - $x1) * ($y2 - $y1)}]
}
set low_x [tcl::mathfunc::min {*}[lmap rect $overlap {lindex $rect 0}]]
set low_y [tcl::mathfunc::min {*}[lmap rect $overlap {lindex $rect 1}]]
set high_x [tcl::mathfunc::max {*}[lmap rect $overlap {lindex $rect 2}]]
set high_y [tcl::mathfunc::max {*}[lmap rect $overlap {lindex $rect 3}]]
if {[list $low_x $low_y $high_x $high_y] ne [list 0 0 $width $height]} {
  fail "the OVERLAP bounding box $low_x $low_y $high_x $high_y differs from SIZE"
}
if {$notch_x <= 0 || $notch_x >= $width || $notch_y <= 0 || $notch_y >= $height} {
  fail "the OVERLAP obstruction leaves no notch at the upper right"
}

# Check that the OVERLAP rectangles tile the L exactly
set l_area [expr {wide($width) * $height - wide($width - $notch_x) * ($height - $notch_y)}]
if {$area != $l_area} {
  fail "the OVERLAP rectangles cover [expr {$area / $dbu / $dbu}] um2, the L [expr {$l_area / $dbu / $dbu}] um2"
}
set count [llength $overlap]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $overlap $i] ax1 ay1 ax2 ay2
  if {$ax2 > $notch_x && $ay2 > $notch_y} {
    fail "an OVERLAP rectangle reaches into the notch"
  }
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $overlap $j] bx1 by1 bx2 by2
    if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      fail "two OVERLAP rectangles overlap"
    }
  }
}
puts [format "read_abstract: L outline from %d OVERLAP rectangles, notch from x %.3f and y %.3f um" \
  $count [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]

# Check that no layer's obstruction reaches into the notch
dict for {layer rects} $blocked {
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x2 > $notch_x && $y2 > $notch_y} {
      fail "an obstruction on $layer reaches into the notch"
    }
  }
}
puts "read_abstract: obstructions on [dict size $blocked] layers ([join [dict keys $blocked] {, }]), none in the notch"

# Place the abstract in a small top, 20 um in from its corner
set offset 20.0
set netlist $::env(WORK_DIR)/check_top.v
set channel [open $netlist w]
puts $channel "module check_top ();\n  lsu u_block ();\nendmodule"
close $channel
read_verilog $netlist
link_design check_top
set block [ord::get_db_block]
set top_width [expr {double($width) / $dbu + 2 * $offset}]
set top_height [expr {double($height) / $dbu + 2 * $offset}]
$block setDieArea [odb::Rect 0 0 [expr {round($top_width * $dbu)}] [expr {round($top_height * $dbu)}]]
place_inst -name u_block -location [list $offset $offset] -orientation R0 -status FIRM
set inst [$block findInst u_block]
set origin_x [[$inst getBBox] xMin]
set origin_y [[$inst getBBox] yMin]
puts [format "read_abstract: u_block placed at %.3f %.3f um in a %.3f by %.3f um top" \
  [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] $top_width $top_height]

# Sort each signal pin onto its edge of the L, in top coordinates
set edges [dict create]
set power {}
set signal_pins {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {$origin_x + [$box xMin]}] \
        [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set power $name $shapes
    continue
  }
  lappend signal_pins $name
  if {[llength $shapes] != 1} {
    fail "pin $name has [llength $shapes] shapes, expected one"
    continue
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  set center_x [expr {($x1 + $x2) / 2.0}]
  set center_y [expr {($y1 + $y2) / 2.0}]
  if {$x1 == $origin_x} {
    dict lappend edges left [list $center_y $name $layer $center_x $center_y]
  } elseif {$y1 == $origin_y} {
    dict lappend edges bottom [list $center_x $name $layer $center_x $center_y]
  } elseif {$x2 == $origin_x + $notch_x && $y1 >= $origin_y + $notch_y} {
    dict lappend edges notch_vertical [list $center_y $name $layer $center_x $center_y]
  } elseif {$y2 == $origin_y + $notch_y && $x1 >= $origin_x + $notch_x} {
    dict lappend edges notch_horizontal [list $center_x $name $layer $center_x $center_y]
  } else {
    fail "pin $name at $center_x $center_y lies on no edge that takes pins"
  }
}

# Expand the pin order into bits, buses from bit 0
set order [open $::env(PIN_ORDER) r]
gets $order header
set expected [dict create]
set edge_layer [dict create]
set listed {}
while {[gets $order line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] edge layer port
  dict set edge_layer $edge $layer
  set bits {}
  foreach pin $signal_pins {
    if {$pin eq $port} {
      lappend bits [list -1 $pin]
    } elseif {[string first "${port}\[" $pin] == 0 && [regexp {\[(\d+)\]$} $pin -> index]
        && $pin eq "${port}\[$index\]"} {
      lappend bits [list $index $pin]
    }
  }
  if {![llength $bits]} {
    fail "$port of the pin order matches no pin of the abstract"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    dict lappend expected $edge [lindex $bit 1]
    lappend listed [lindex $bit 1]
  }
}
close $order

# Compare each edge's pins, from the inner corner outward on the notch edges,
# west to east on the bottom and south to north on the left
set listing [open $::env(LISTING) w]
puts $listing [format "%-18s %-5s %5s  %-28s %10s %10s" edge layer index pin "x um" "y um"]
foreach edge {notch_horizontal notch_vertical bottom left} {
  set found [expr {[dict exists $edges $edge] ? [lsort -real -index 0 [dict get $edges $edge]] : {}}]
  set wanted [expr {[dict exists $expected $edge] ? [dict get $expected $edge] : {}}]
  set layers [lsort -unique [lmap entry $found {lindex $entry 2}]]
  set index 0
  foreach entry $found {
    lassign $entry along name layer center_x center_y
    puts $listing [format "%-18s %-5s %5d  %-28s %10.3f %10.3f" $edge $layer $index $name \
      [expr {($center_x - $origin_x) / $dbu}] [expr {($center_y - $origin_y) / $dbu}]]
    incr index
  }
  if {![llength $found]} {
    fail "no pin on edge $edge"
    continue
  }
  set first [lindex $found 0]
  set last [lindex $found end]
  set axis [expr {$edge in {left notch_vertical} ? "y" : "x"}]
  puts [format "read_abstract: %-16s %-5s %4d pins, %s %.3f to %.3f um, %s first, %s last" $edge \
    [join $layers ,] [llength $found] $axis [expr {([lindex $first 0] - ($axis eq "y" ? $origin_y : $origin_x)) / $dbu}] \
    [expr {([lindex $last 0] - ($axis eq "y" ? $origin_y : $origin_x)) / $dbu}] [lindex $first 1] [lindex $last 1]]
  if {[dict exists $edge_layer $edge] && $layers ne [list [dict get $edge_layer $edge]]} {
    fail "edge $edge has pins on $layers, the pin order gives [dict get $edge_layer $edge]"
  }
  set names [lmap entry $found {lindex $entry 1}]
  if {$names ne $wanted} {
    set shown 0
    for {set i 0} {$i < max([llength $names], [llength $wanted]) && $shown < 5} {incr i} {
      if {[lindex $names $i] ne [lindex $wanted $i]} {
        fail "edge $edge, place $i holds '[lindex $names $i]', the pin order gives '[lindex $wanted $i]'"
        incr shown
      }
    }
  }
}
close $listing

# Check that every pin of the abstract is in the pin order exactly once
dict for {edge entries} $edges {
  foreach entry $entries {
    set name [lindex $entry 1]
    set times [llength [lsearch -all -exact $listed $name]]
    if {$times != 1} {
      fail "pin $name is in the pin order $times times"
    }
  }
}

# Check the supply pins: vertical M7 straps inside the L
foreach net {VDD VSS} {
  if {![dict exists $power $net]} {
    fail "no supply pin $net"
    continue
  }
  set straps [lsort -real -index 1 [dict get $power $net]]
  set widths {}
  foreach shape $straps {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ne "M7" || $y2 - $y1 <= $x2 - $x1} {
      fail "$net has a shape on $layer that is no vertical M7 strap"
    }
    if {$x2 > $origin_x + $notch_x && $y2 > $origin_y + $notch_y} {
      fail "a $net strap reaches into the notch"
    }
    lappend widths [expr {double($x2 - $x1) / $dbu}]
  }
  set gaps [lsort -unique [lmap a [lrange $straps 0 end-1] b [lrange $straps 1 end] {
    format %.3f [expr {double([lindex $b 1] - [lindex $a 1]) / $dbu}]
  }]]
  puts [format "read_abstract: %s %d straps on M7, %s um wide, %s um apart" $net [llength $straps] \
    [join [lsort -unique $widths] ,] [join $gaps ,]]
}

if {$failures} {
  puts "read_abstract: FAIL, $failures faults in $::env(ABSTRACT) against $::env(PIN_ORDER)"
  exit 1
}
puts "read_abstract: PASS, [llength $listed] pins in the order of $::env(PIN_ORDER), listing in $::env(LISTING)"
