# Abstract for the hand-off

source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Print a length in microns as the LEF writer does, without trailing zeros
proc lef_number {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text ""]
}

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
    lappend outline "     RECT  [lef_number $left] [lef_number $low] [lef_number $right] [lef_number $high] ;"
  }
}
puts "abstract: die outline in [llength $outline] rectangles"

# Rewrite the abstract under a header of its own. The writer's own first
# line is dropped, since it names the program and its build.
set die [$block getDieArea]
set whole "     RECT  [lef_number [$die xMin]] [lef_number [$die yMin]] [lef_number [$die xMax]] [lef_number [$die yMax]] ;"
set input [open $work_lef r]
set output [open $::env(VIEWS_DIR)/lsu.lef w]
puts $output "# Abstract of the lsu block, generated from the routed layout by make views"
puts $output "# (flow/abstract.tcl). Do not edit. The L outline is the OVERLAP obstruction,"
puts $output "# so the technology LEF must define layer OVERLAP of TYPE OVERLAP."
set replaced 0
set overlap 0
while {[gets $input line] >= 0} {
  if {[string match "# generated-by:*" $line]} {
    continue
  }

  # Give the L as the block's boundary, ahead of the layer obstructions
  if {$line eq "  OBS"} {
    puts $output $line
    puts $output "    LAYER OVERLAP ;"
    puts $output [join $outline "\n"]
    incr overlap
    continue
  }

  # Cut each whole-die obstruction to the L, which leaves the notch free
  # for the core's integer pipeline
  if {$line eq $whole} {
    puts $output [join $outline "\n"]
    incr replaced
    continue
  }
  puts $output $line
}
close $input
close $output
if {$overlap != 1} {
  error "abstract: $work_lef has $overlap obstruction sections, expected one"
}
if {$replaced == 0} {
  error "abstract: no obstruction in $work_lef covers the whole die ($whole)"
}
puts "abstract: L outline as the OVERLAP obstruction, SIZE [lef_number [$die xMax]] by [lef_number [$die yMax]]"
puts "abstract: $replaced layer obstructions cut to the outline in $::env(VIEWS_DIR)/lsu.lef"
