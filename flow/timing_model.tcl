# Timing model of one corner

# Load only this corner. With several corners in one session, a fast model
# can take the slow corner's clock-to-output times, which hides hold misses
# at the top level.
source [file dirname [info script]]/corners.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/5_final.odb
set ::clock_tree_built 1

# Read constraints without set_driving_cell, since a driving cell on the
# clock port adds its delay to every arc of the model
read_sdc $::env(MODEL_SDC)
read_spef -corner $corner $::env(RESULTS_DIR)/5_final/lsu_$corner.spef

write_timing_model -corner $corner -library_name lsu_$corner $::env(VIEWS_DIR)/lsu_$corner.lib
