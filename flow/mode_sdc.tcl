# Constraints of one mode for the hand-off

source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_final.odb
set ::clock_tree_built 1

# Read both corners' parasitics ahead of the constraints, so that each port
# budget's reference pin is chosen on the extracted tree at every corner
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_final/lsu_$corner.spef
}
read_sdc $::env(MODE_SDC)

# Write the constraints with the reference pins named, so that they read
# without the helper that the mode's source file calls
set sdc $::env(MODE_SDC_OUT)
write_sdc -map_hpins $sdc
puts "mode_sdc: $sdc written from $::env(MODE_SDC)"
