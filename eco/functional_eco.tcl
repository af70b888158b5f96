# Functional ECO on the routed release

source $::env(FLOW_DIR)/corners.tcl
source $::env(PNR_HOOKS)
read_db $::env(ECO_START)
pnr_time_as_signoff
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set out_dir $::env(RESULTS_DIR)/4_functional
set dbu [$block getDbUnitsPerMicron]

# Lock every placed cell of the release, so that legalizing moves only new cells
set start_places {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $status]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "functional_eco: [dict size $start_places] cells of the release locked in place"

# Drop the wires of each net whose pins change, so that the router wires it again
set touched_nets {}
proc touch {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$net_name ni $::touched_nets} {
    lappend ::touched_nets $net_name
  }
}

proc eco_add {instance master x y} {
  make_instance $instance [get_lib_cells */$master]
  set inst [[ord::get_db_block] findInst $instance]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc eco_net {net} {
  make_net $net
}

proc eco_connect {instance pin net} {
  connect_pin [get_nets $net] [get_pins $instance/$pin]
  touch $net
}

proc eco_disconnect {instance pin} {
  set net [get_nets -of_objects [get_pins $instance/$pin]]
  touch [get_full_name $net]
  disconnect_pin $net [get_pins $instance/$pin]
}

# Apply the change list, a command a line
global_route -start_incremental
set change_file [open $::env(ECO_CHANGES) r]
set line_number 0
set counts [dict create add 0 net 0 connect 0 disconnect 0]
while {[gets $change_file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set command [lindex $line 0]
  if {![dict exists $counts $command]} {
    error "$::env(ECO_CHANGES):$line_number: $command is not a change of a functional ECO"
  }
  if {[catch {eco_$command {*}[lrange $line 1 end]} message]} {
    error "$::env(ECO_CHANGES):$line_number: $message"
  }
  dict incr counts $command
}
close $change_file
puts "functional_eco: [dict get $counts add] cells added, [dict get $counts net] nets made,\
  [dict get $counts connect] pins connected, [dict get $counts disconnect] disconnected"

# Legalize the new cells beside their loads and join their supply pins
detailed_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Route the touched nets
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
puts "functional_eco: [llength $touched_nets] nets to route again: $touched_nets"
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Free the release's cells again and see that none has moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    puts [format "functional_eco: new cell %s %s at %.3f %.3f" $name [[$inst getMaster] getName] $x $y]
    continue
  }
  lassign [dict get $start_places $name] x y orient status
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $status
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "functional_eco: FAIL, $name moved"
    incr moved
  }
}
if {$moved} {
  exit 1
}

# Check the wiring and write the routed database of the change
set wiring_faults [pnr_check_wiring]
puts "functional_eco: $wiring_faults wiring faults"
if {$wiring_faults} {
  exit 1
}
write_db $::env(RESULTS_DIR)/4_route.odb
write_def $::env(RESULTS_DIR)/4_route.def
