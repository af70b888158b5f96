# Routed layout picture

set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_final.def

# Hide the rails, which would cover the cells
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false

# Give the area and width, without which the picture is not written
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1400 [file normalize $::env(RESULTS_DIR)/5_final/layout.png]
exit
