# Placement

source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# Estimate wires with the layers' resistance and capacitance fitted to an
# extraction of this block's routing (run R20)
source [file dirname [info script]]/layer_rc.tcl

source $::env(FASTROUTE_TCL)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set block [ord::get_db_block]
set density 0.65

proc count_clock_gates {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Hold the AXI port registers under their pins
source [file dirname [info script]]/port_registers.tcl

# Hold the line-state array east of the upper banks
source [file dirname [info script]]/unit_regions.tcl

# Place once for the spare clusters and the scan chains' order
global_placement -density $density

# Insert the spare clusters, whose flip-flops the chains take
source [file dirname [info script]]/spares.tcl
set clock_gates [count_clock_gates $block]

# Stitch the chains and buffer scan_en
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/scan_enable.tcl
global_connect

# Place for timing, then buffer the ports and repair slew, load and fanout
global_placement -timing_driven -density $density -skip_initial_place

# Seat the data macros' clock gates at their clock pins
source [file dirname [info script]]/macro_gates.tcl
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Keep each port on its own buffer. Timing repair once moved a gate onto
# the net of req0_store, which sign-off's port-buffer check failed. A port
# with more loads, such as scan_en on its tree, stays free for repair.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held_ports
  }
}
puts "place: $held_ports port nets held on their buffers"
repair_design
detailed_placement
check_placement
if {[count_clock_gates $block] != $clock_gates} {
  error "place: [count_clock_gates $block] clock gates after placement, $clock_gates before"
}

# Stop on an unclocked register, an unconstrained endpoint or a loop
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "place: the constraints leave timing unchecked"
}

write_db $::env(RESULTS_DIR)/2_place.odb
write_def $::env(RESULTS_DIR)/2_place.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/2_place.v

# Report setup at the slow corner on placement parasitics
estimate_parasitics -placement
set report [open $::env(RESULTS_DIR)/2_place/timing.txt w]
puts $report "Placed timing, slow corner, $::env(SDC_FILE), ideal clocks, placement parasitics"
puts $report ""
puts $report [format "WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "TNS %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report ""
puts $report [format "%-9s %-9s %-9s  %-44s %s" "slack ps" "delay ps" "arrival" start end]
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set ends [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $ends]
foreach path_end [lrange $ends 0 9] {
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property $path_end arrival]
  puts $report [format "%9.1f %9.1f %9.1f  %-44s %s" [get_property $path_end slack] \
    [expr {$arrival - $launch}] $arrival [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $report
