# ECO on the routed design

source [file dirname [info script]]/corners.tcl
source $::env(PNR_HOOKS)
read_db $::env(RESULTS_DIR)/4_route.odb
pnr_time_as_signoff
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set out_dir $::env(RESULTS_DIR)/4_eco
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]
set setup_margin 10
set hold_margin 10

# Commands of the change list. Each net whose pins change loses its wires,
# so that the router wires it again.
proc touch {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc base_layer_change {command} {
  if {$::metal_only} {
    error "$command changes the base layers, which a metal-only ECO keeps"
  }
}

proc eco_swap {instance master} {
  base_layer_change swap
  replace_cell [get_cells $instance] [get_lib_cells */$master]
}

proc eco_buffer {net master args} {
  base_layer_change buffer
  touch $net
  if {[llength $args]} {
    insert_buffer -buffer_cell $master -load_pins [get_pins $args] -buffer_name eco_buffer -net_name eco_net
  } else {
    insert_buffer -buffer_cell $master -net [get_nets $net] -buffer_name eco_buffer -net_name eco_net
  }
}

proc eco_add {instance master x y} {
  base_layer_change add
  make_instance $instance [get_lib_cells */$master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst $instance]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc eco_remove {instance} {
  base_layer_change remove
  foreach iterm [[[ord::get_db_block] findInst $instance] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [[$iterm getNet] getName]
    }
  }
  delete_instance [get_cells $instance]
}

proc eco_net {net} {
  make_net $net
}

proc eco_connect {instance pin net} {
  touch $net
  connect_pin [get_nets $net] [get_pins $instance/$pin]
}

proc eco_disconnect {instance pin} {
  set net [get_nets -of_objects [get_pins $instance/$pin]]
  touch [get_full_name $net]
  disconnect_pin $net [get_pins $instance/$pin]
}

# Apply the change list, a command a line
set changes 0
global_route -start_incremental
set change_file [open $::env(ECO_CHANGES) r]
set line_number 0
while {[gets $change_file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set command [lindex $line 0]
  if {[info commands eco_$command] eq ""} {
    error "$::env(ECO_CHANGES):$line_number: no change named $command"
  }
  if {[catch {eco_$command {*}[lrange $line 1 end]} message]} {
    error "$::env(ECO_CHANGES):$line_number: $message"
  }
  puts "eco: $line"
  incr changes
}
close $change_file
puts "eco: $changes changes from $::env(ECO_CHANGES)"

# Legalize the new and resized cells, then wire the changed nets
if {$changes && !$metal_only} {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $out_dir/congestion_changes.rpt
if {$changes} {
  detailed_route -output_drc $out_dir/drc_changes.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# Write the layout and read back the parasitics of the sign-off extraction,
# the same file at both corners
proc extract_for_signoff {name} {
  set def $::out_dir/$name.def
  set spef $::out_dir/$name.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(EXTRACTOR) -no_init -no_splash -exit $::flow_dir/extract.tcl \
    > $::out_dir/$name.extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Time on extracted wires, then repair and route again until both margins
# hold. The constraints are read once the parasitics are in, so that the
# port budgets count from the register nearest the mean clock arrival on
# extracted wires, as in sign-off.
set rounds [expr {$metal_only ? 1 : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  extract_for_signoff round_$round
  if {$round == 1} {
    read_sdc $::env(STAGE_SDC)
  }
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  set_case_analysis 0 [get_ports scan_en]
  set setup_slack [worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  puts [format "eco: round %d, setup slack %.1f ps, hold slack %.1f ps slow and %.1f ps fast" \
    $round $setup_slack $hold_slow $hold_fast]
  if {$metal_only || ($setup_slack >= $setup_margin && min($hold_slow, $hold_fast) >= $hold_margin)} {
    break
  }
  if {$round == $rounds} {
    puts "eco: margins still missed after $rounds rounds"
    break
  }

  # Repair setup in the functional mode and hold with scan_en free, moving
  # no cell that is already placed
  global_route -start_incremental
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion_round_$round.rpt
  detailed_route -output_drc $out_dir/drc_round_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# Report setup in the functional mode and hold with the shift paths
set_case_analysis 0 [get_ports scan_en]
report_tns
report_checks -path_delay max -group_path_count 5 -scenes slow > $out_dir/setup.txt
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  report_checks -path_delay min -group_path_count 5 -scenes $corner -fields {slew cap input_pins} -digits 2 \
    > $out_dir/hold_$corner.txt
}
report_design_area

# Check the wiring
set wiring_faults [pnr_check_wiring]
puts "eco: $wiring_faults wiring faults"
if {$wiring_faults} {
  exit 1
}

write_db $::env(RESULTS_DIR)/4_eco.odb
write_def $::env(RESULTS_DIR)/4_eco.def
