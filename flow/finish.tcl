# Fill, checks and final files

source [file dirname [info script]]/corners.tcl
source $::env(PNR_HOOKS)
read_db $::env(RESULTS_DIR)/4_eco.odb
pnr_time_as_signoff
set ::clock_tree_built 1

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

# Write the final database
write_db $::env(RESULTS_DIR)/5_final.odb
write_def $::env(RESULTS_DIR)/5_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/lsu.v

# Extract as sign-off does. ASAP7 has one set of extraction rules, so both
# corners take the same parasitics, and each corner gets its own file for
# the hand-off.
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/5_final.def
set ::env(EXTRACT_SPEF) $out_dir/lsu_slow.spef
exec $::env(EXTRACTOR) -no_init -no_splash -exit [file dirname [info script]]/extract.tcl > $out_dir/extract.log 2>@1
file copy -force $out_dir/lsu_slow.spef $out_dir/lsu_fast.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/lsu_$corner.spef
}

# Time the final layout in the functional mode, as sign-off does, with scan
# shift held off. The constraints follow the parasitics, so that the port
# budgets count from the mean clock arrival on extracted wires.
read_sdc $::env(FUNCTIONAL_SDC)

# Report timing at each corner on the extracted parasitics
set summary [open $out_dir/summary.txt w]
foreach corner {slow fast} {
  set setup_slack [worst_slack -max -corner $corner]
  set hold_slack [worst_slack -min -corner $corner]
  report_checks -path_delay max -group_path_count 5 -scenes $corner > $out_dir/setup_$corner.txt
  report_checks -path_delay min -group_path_count 5 -scenes $corner -fields {slew cap input_pins} -digits 2 \
    > $out_dir/hold_$corner.txt
  puts $summary [format "%-5s setup slack %9.1f ps, hold slack %9.1f ps" $corner $setup_slack $hold_slack]
}
puts $summary [format "setup TNS %.1f ps, hold TNS %.1f ps" [total_negative_slack -max] \
  [total_negative_slack -min]]
puts $summary "router DRC markers $markers, wiring faults $wiring_faults"
close $summary
report_design_area
report_cell_usage
