# Picture of a change's cells and nets

set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Read the cells that the change list names and the nets that it rerouted
set cells {}
set handle [open $::env(ECO_CHANGES) r]
foreach line [split [read $handle] "\n"] {
  if {[string index $line 0] ne "#"} {
    foreach name [regexp -all -inline {spare_\d+_[a-z0-9]+_\d+} $line] {
      dict set cells $name 1
    }
  }
}
close $handle
set nets {}
set handle [open $::env(ECO_NETS) r]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend nets [string trim $line]
  }
}
close $handle
if {![dict size $cells] || ![llength $nets]} {
  puts "eco_image: no cells or no nets to draw"
  exit 1
}

# Frame the cells with a margin
set xs {}
set ys {}
foreach name [dict keys $cells] {
  set bbox [[$block findInst $name] getBBox]
  lappend xs [$bbox xMin] [$bbox xMax]
  lappend ys [$bbox yMin] [$bbox yMax]
}
set margin [ord::microns_to_dbu 6]
set area [list [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]

# Show the cells without other wires, and the change's cells and nets
# highlighted
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  gui::set_display_controls "Layers/$layer" visible false
}
foreach name [dict keys $cells] {
  select -type Inst -name $name -highlight 0
}
foreach name $nets {
  select -type Net -name $name -highlight 1
}
save_image -area $area -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE)]
puts "eco_image: [dict size $cells] cells and [llength $nets] nets in $area um, picture in $::env(IMAGE)"
exit
