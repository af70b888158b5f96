# Picture of the ECO's cells

set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_final.def

# Frame the new cells with a margin, and show cells without wires
set prefix $::env(ECO_PREFIX)
set block [ord::get_db_block]
set box {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}_*" [$inst getName]]} {
    set bbox [$inst getBBox]
    lappend box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}
if {![llength $box]} {
  puts "eco_image: no cell named ${prefix}_*"
  exit 1
}
set xs {}
set ys {}
foreach corners $box {
  lappend xs [lindex $corners 0] [lindex $corners 2]
  lappend ys [lindex $corners 1] [lindex $corners 3]
}
set margin [ord::microns_to_dbu 4]
set area [list [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Highlight the new cells
select -type Inst -name "${prefix}_*" -highlight 0
save_image -area $area -width 1000 [file normalize $::env(IMAGE)]
puts "eco_image: [llength $box] cells in $area um, picture in $::env(IMAGE)"
exit
