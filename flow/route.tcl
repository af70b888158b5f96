# Routing

source [file dirname [info script]]/corners.tcl
source $::env(PNR_HOOKS)
read_db $::env(RESULTS_DIR)/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
source $::env(SET_RC_TCL)

# Estimate wires with the layers' resistance and capacitance fitted to an
# extraction of this block's routing (run R20)
source [file dirname [info script]]/layer_rc.tcl

set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set out_dir $::env(RESULTS_DIR)/4_route
set period [get_property [get_clocks clk] period]
set setup_margin 10

# Route globally on M2 to M7, the layers that the stack script leaves, and
# stop on any overflow
source $::env(FASTROUTE_TCL)
if {[catch {global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt} message]} {
  puts "route: global routing ends with overflow, so detailed routing is not started: $message"
  puts "route: the crowded places are in $out_dir/congestion.rpt"
  exit 1
}
puts "route: global routing ends without overflow"

# Repair setup on the global routes in the functional mode, a few cells at
# a time, then route the changed nets again. Hold is left to the ECO stage,
# on extracted wires and after the last setup repair. Repaired here as well,
# it took 894 buffers that the ECO stage then topped up by 316 more, and a
# repair that sized every cell made paths that met faster too (run R20).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin {*}[pnr_route_repair_options]
unset_case_analysis [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

# Route in detail only where timing is within 5% of the period. The slack
# on global routes reads 13 to 20 ps below the slack on extracted wires
# after detailed routing, with the fitted layer RC (run R20). On release
# 3.0's spread placement it read 54 to 121 ps below.
estimate_parasitics -global_routing
set hold_slack [worst_slack -min]
report_checks -path_delay min -group_path_count 5 > $out_dir/hold_global.txt
set_case_analysis 0 [get_ports scan_en]
set setup_slack [worst_slack -max]
report_tns
report_checks -path_delay max -group_path_count 5 > $out_dir/setup_global.txt
puts [format "route: on global routes setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
set slack_limit [expr {[info exists ::env(ROUTE_SLACK_LIMIT)] ? $::env(ROUTE_SLACK_LIMIT) : -0.05 * $period}]
if {$setup_slack < $slack_limit || $hold_slack < $slack_limit} {
  puts "route: slack is below $slack_limit ps, so detailed routing is not started; paths in $out_dir"
  exit 1
}

# ASAP7's technology LEF has no antenna rules and the kit has no diode cell,
# so there is nothing to repair. The check is run for the record.
check_antennas -report_file $out_dir/antenna.txt

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# The ECO stage times the routed wires on sign-off's extraction and makes
# the last repair
puts "route: routed in detail, markers in $out_dir/drc.rpt"
report_design_area

write_db $::env(RESULTS_DIR)/4_route.odb
write_def $::env(RESULTS_DIR)/4_route.def
