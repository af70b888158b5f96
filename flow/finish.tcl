# Fill, checks and final files

source [file dirname [info script]]/corners.tcl
source $::env(PNR_HOOKS)
read_db $::env(RESULTS_DIR)/4_route.odb

# Time the final layout in the functional mode, as sign-off does, with scan
# shift held off
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

set block [ord::get_db_block]
set out_dir $::env(RESULTS_DIR)/5_final

# Fill every row with plain filler cells of each threshold flavour, so that
# every gap matches the implant of its neighbours. Decap cells placed after
# routing can break spacing to the wires, so none are used. The taps stay.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Connect the supply pins of the fillers and of every cell added since the floorplan
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Check the routing with the router's own rules
set wiring_faults [pnr_check_wiring]
drt::check_drc -output_file $out_dir/drc.rpt
set markers 0
set drc_file [open $out_dir/drc.rpt r]
while {[gets $drc_file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc_file
puts "finish: $markers router DRC markers, $wiring_faults wiring faults"

# Write the database before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_final.odb
write_def $::env(RESULTS_DIR)/5_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/lsu.v

# Extract. ASAP7 has one set of extraction rules, so both corners take the
# same parasitics, and each corner gets its own file for the hand-off. Shorts
# that the DRC check above counted would stop the extraction, so it keeps
# the parasitics despite them.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -allow_connection_faults
foreach corner {slow fast} {
  write_spef $out_dir/lsu_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/lsu_$corner.spef
}

# Report timing at each corner on the extracted parasitics
set summary [open $out_dir/summary.txt w]
foreach corner {slow fast} {
  set setup_slack [worst_slack -max -corner $corner]
  set hold_slack [worst_slack -min -corner $corner]
  report_checks -path_delay max -group_path_count 5 -scenes $corner > $out_dir/setup_$corner.txt
  report_checks -path_delay min -group_path_count 5 -scenes $corner > $out_dir/hold_$corner.txt
  puts $summary [format "%-5s setup slack %9.1f ps, hold slack %9.1f ps" $corner $setup_slack $hold_slack]
}
puts $summary [format "setup TNS %.1f ps, hold TNS %.1f ps" [total_negative_slack -max] \
  [total_negative_slack -min]]
puts $summary "router DRC markers $markers, wiring faults $wiring_faults"
close $summary
report_design_area
report_cell_usage
