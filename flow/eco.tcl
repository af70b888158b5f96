# ECO on the routed design

source [file dirname [info script]]/corners.tcl
source $::env(PNR_HOOKS)

# A layout read from DEF gets its supply pins first, where the flow's
# database has them last, and the abstract lists pins in the database's
# order. Make the supply pins again at the end, with the same shapes.
proc restore_supply_pin_order {} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set io [$bterm getIoType]
    set signal [$bterm getSigType]
    set pins {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType $signal
    $bterm setSpecial
    foreach pin $pins {
      lassign $pin status boxes
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus $status
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
    }
  }
}

# Start from the routed database, or for a metal-only change from the
# release's own ECO output (ECO_START), whose hold buffers and repairs are in
# the base layers that the change keeps. A metal-only change is made in two
# calls: the first applies the change list and writes the layout with the
# changed nets unrouted, which eco/hold_route.py routes with every other
# wire held; the second (ECO_ROUTED_DEF) reads that result and times it.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]
set routed_def [expr {[info exists ::env(ECO_ROUTED_DEF)] ? $::env(ECO_ROUTED_DEF) : ""}]
if {$routed_def ne ""} {
  read_def $routed_def
  restore_supply_pin_order
} elseif {[info exists ::env(ECO_START)] && $::env(ECO_START) ne ""} {
  read_db $::env(ECO_START)
} elseif {$metal_only} {
  error "eco: a metal-only change starts from the release's ECO database; set ECO_START"
} else {
  read_db $::env(RESULTS_DIR)/4_route.odb
}
pnr_time_as_signoff
set ::clock_tree_built 1
source $::env(SET_RC_TCL)

# Estimate wires with the layers' resistance and capacitance fitted to an
# extraction of this block's routing (run R20)
source [file dirname [info script]]/layer_rc.tcl

set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set out_dir $::env(RESULTS_DIR)/4_eco
set setup_margin 10

# The flow's hold margin is 10 ps. This stage repairs to 11 ps, because
# sign-off read hold at FF 0.06 ps below the stage's own timing on the
# first spare-cell layout (run R14).
set hold_margin 11

# Hold buffers on setup paths below this slack are taken back where both
# corners keep the hold margin and 5 ps more
set recover_below 50
set recover_guard 5

# Commands of the change list. Each net whose pins change loses its wires,
# so that the router wires it again.
proc touch {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  dict set ::changed_nets [$net getName] 1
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

# Free a spare cell and its tie net for wiring. Spares are don't-touch so
# that no repair changes them, and the database refuses to rewire such a
# cell or net.
proc release_spare {instance} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
    return
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  puts "eco: $instance taken from the spares"
}

proc eco_connect {instance pin net} {
  release_spare $instance
  touch $net
  connect_pin [get_nets $net] [get_pins $instance/$pin]
}

proc eco_disconnect {instance pin} {
  release_spare $instance
  set net [get_nets -of_objects [get_pins $instance/$pin]]
  touch [get_full_name $net]
  disconnect_pin $net [get_pins $instance/$pin]
}

# Apply the change list, a command a line
set changes 0
set changed_nets {}
if {$routed_def eq ""} {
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

# Write a metal-only change with its changed nets unrouted, for the router
# that holds every other wire
if {$metal_only} {
  global_route -end_incremental
  set net_file [open $out_dir/changed_nets.txt w]
  puts $net_file [join [lsort [dict keys $changed_nets]] "\n"]
  close $net_file
  write_def $out_dir/changed.def
  puts "eco: [dict size $changed_nets] changed nets unrouted in $out_dir/changed.def"
  exit 0
}

# Legalize the new and resized cells, then wire the changed nets
if {$changes} {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $out_dir/congestion_changes.rpt
if {$changes} {
  detailed_route -output_drc $out_dir/drc_changes.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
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

# Hold buffers that setup paths can't afford, on extracted wires. Hold repair
# before routing works on estimated clock arrivals, and at 1 GHz it left
# 85 ps of buffers on the AXI arready path, which had 48 ps of hold to spare
# once extracted. Each endpoint's hold slack at each corner is a budget that
# the buffers on its worst hold path share.
proc hold_buffers_to_recover {} {
  set_case_analysis 0 [get_ports scan_en]
  set candidates {}
  foreach cell [get_cells -quiet hold*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set paths [find_timing_paths -through $output -path_delay max -group_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < $::recover_below} {
      lappend candidates [list [get_property [lindex $paths 0] slack] $cell $output]
    }
  }
  unset_case_analysis [get_ports scan_en]

  set chosen {}
  set budgets {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate setup_slack cell output
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set fits 1
    set costs {}
    foreach corner {slow fast} {
      set path [lindex [find_timing_paths -through $output -path_delay min -corner $corner -group_path_count 1] 0]
      set endpoint [get_full_name [get_property $path endpoint]]
      set delay 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq $input} {
          set delay [expr {$delay - [get_property $point arrival]}]
        } elseif {$pin eq $output} {
          set delay [expr {$delay + [get_property $point arrival]}]
        }
      }
      if {![dict exists $budgets $corner,$endpoint]} {
        dict set budgets $corner,$endpoint [expr {[get_property $path slack] - $::hold_margin - $::recover_guard}]
      }
      if {$delay > [dict get $budgets $corner,$endpoint]} {
        set fits 0
      }
      lappend costs $corner,$endpoint $delay
    }
    if {$fits} {
      foreach {key delay} $costs {
        dict set budgets $key [expr {[dict get $budgets $key] - $delay}]
      }
      lappend chosen [get_full_name $cell]
      puts [format "eco: %s on a setup path of %.1f ps is taken back" [get_full_name $cell] $setup_slack]
    }
  }
  return $chosen
}

# Time on extracted wires, then repair and route again until both margins
# hold, and take back the hold buffers that setup paths can't afford. The constraints are read once the parasitics are in, so that the
# port budgets count from the register nearest the mean clock arrival on
# extracted wires, as in sign-off.
set rounds [expr {$metal_only ? 1 : 4}]
set recovered 0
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
    if {$metal_only || $recovered || $round == $rounds} {
      break
    }
    set recovered 1
    set taken_back [hold_buffers_to_recover]
    if {![llength $taken_back]} {
      break
    }
    global_route -start_incremental
    remove_buffers {*}$taken_back
    global_route -end_incremental -congestion_report_file $out_dir/congestion_round_$round.rpt
    detailed_route -output_drc $out_dir/drc_round_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    continue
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
