# Abstract and constraints for the hand-off

source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef -corner slow $::env(RESULTS_DIR)/5_final/lsu_slow.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the functional constraints with the port budgets counted from the built tree
write_sdc -map_hpins $::env(VIEWS_DIR)/lsu.sdc

# Write an abstract that blocks every layer in use over the die
set work_lef $::env(RESULTS_DIR)/6_views/lsu_box.lef
write_abstract_lef -bloat_occupied_layers $work_lef

# Cut the die polygon into rectangles, one row of them between each pair of
# neighbouring corner heights
set points [lmap point [[$block getDieAreaPolygon] getPoints] {
  list [lindex $point 0] [lindex $point 1]
}]
set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set outline {}
for {set i 0} {$i + 1 < [llength $heights]} {incr i} {
  set low [lindex $heights $i]
  set high [lindex $heights [expr {$i + 1}]]
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  set count [llength $points]
  for {set j 0} {$j < $count} {incr j} {
    lassign [lindex $points $j] x1 y1
    lassign [lindex $points [expr {($j + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend outline [format "     RECT  %g %g %g %g ;" [expr {double($left) / $dbu}] \
      [expr {double($low) / $dbu}] [expr {double($right) / $dbu}] [expr {double($high) / $dbu}]]
  }
}
puts "abstract: die outline in [llength $outline] rectangles"

# Replace each whole-die obstruction by the outline, which leaves the notch
# free for the core's integer pipeline
set die [$block getDieArea]
set whole [format "     RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] \
  [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set input [open $work_lef r]
set output [open $::env(VIEWS_DIR)/lsu.lef w]
set replaced 0
while {[gets $input line] >= 0} {
  if {$line eq $whole} {
    puts $output [join $outline "\n"]
    incr replaced
  } else {
    puts $output $line
  }
}
close $input
close $output
if {$replaced == 0} {
  error "abstract: no obstruction in $work_lef covers the whole die ($whole)"
}
puts "abstract: $replaced layer obstructions cut to the outline in $::env(VIEWS_DIR)/lsu.lef"
