# Gated groups picture

set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show the macros alone, so that the marked registers stand out
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# Mark load-buffer slot 5's registers in red and store-buffer entry 3's
# in green
set block [ord::get_db_block]
set marked {0 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_load_buffer.g_slot\\\[5\\\].payload*} $name]} {
    gui::highlight_inst $name 4
    lset marked 0 [expr {[lindex $marked 0] + 1}]
  } elseif {[string match {u_store_buffer.g_entry\\\[3\\\].payload*} $name]} {
    gui::highlight_inst $name 5
    lset marked 1 [expr {[lindex $marked 1] + 1}]
  }
}
puts "image: [lindex $marked 0] load-buffer slot 5 and [lindex $marked 1] store-buffer entry 3 registers marked"
if {[lindex $marked 0] == 0 || [lindex $marked 1] == 0} {
  puts "image: no registers to mark"
  exit 1
}

set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 400 [file normalize $::env(IMAGE_OUT)]
exit
