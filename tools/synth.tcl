# Synthesis of the load-store unit

lassign $argv threads out_dir sdc_file liberty
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# Read the libraries, cells first, since the first file sets the units
puts "synth: reading [llength $liberty] Liberty files"
read_liberty $liberty

# Bar what the platform bars to ease routing, and the scan flip-flops, which layout swaps in
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
# Bar flip-flops without a scan twin. DFFASRHQNx1 stays for the reset synchronizers, which are not scanned.
set_dont_use {DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# Read the design
puts "synth: reading [llength $rtl_files] source files"
read_rtl -top lsu $rtl_files

# Keep every register of the RTL with its own value, so that scan and the equivalence check see them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep module borders, so that each unit is counted alone and cell names begin with their instance
set_keep_hierarchy -all

read_sdc -read_dir /opt/signoff $sdc_file

# Count port delays from the registers' clock edge, as the constraints do once the clock tree is built
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also one that is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept"

# Keep the reset synchronizers' test-mode select as instantiated, so that
# case analysis on test_mode still cuts the reset pin's path
set reset_select [get_cells -hierarchical -filter "ref_name =~ AND2x2* || ref_name =~ OR2x2* || ref_name =~ INVx1*"]
if {[llength $reset_select] != 12} {
  error "synth: expected the 12 instantiated gates of the three reset synchronizers, found [llength $reset_select]"
}
set_dont_touch $reset_select
puts "synth: [llength $reset_select] reset select gates kept"

# Lengthen paths between registers by another 5% beyond the constraints' derate, as margin for
# the wires between units, which the estimate of the layout sees only roughly
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/stages

report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks -group_path_count 5 > $out_dir/paths_full.txt
stat > $out_dir/cells.txt

# Count cells, flip-flops, SLVT cells, macros and area for each instance under the top
set fields {cells flops slvt area macros macro_area}
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit [expr {[regexp {^([^./]+)[./]} $name -> first] ? $first : "(top level)"}]
  if {$unit ni $units} {
    lappend units $unit
    foreach field $fields {
      set count($unit,$field) 0
    }
  }
  if {[get_property $cell is_macro]} {
    incr count($unit,macros)
    set count($unit,macro_area) [expr {$count($unit,macro_area) + [get_property $cell area]}]
    continue
  }
  incr count($unit,cells)
  set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr count($unit,flops)
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr count($unit,slvt)
  }
  if {[string match DFFASR* $master] && ![regexp {[./](first|second)_stage\$} $name]} {
    lappend unscannable $name
  }
}

# Write the table and the totals
set report [open $out_dir/report.txt w]
set row "%-20s %8s %8s %8s %10.1f %7s %10.1f"
puts $report [format [string map {.1f s} $row] instance cells flops slvt area_um2 macros macro_um2]
foreach field $fields {
  set total($field) 0
}
foreach unit [lsort $units] {
  puts $report [format $row $unit {*}[lmap field $fields {set count($unit,$field)}]]
  foreach field $fields {
    set total($field) [expr {$total($field) + $count($unit,$field)}]
  }
}
puts $report [format $row total {*}[lmap field $fields {set total($field)}]]
set share [expr {$total(cells) ? 100.0 * $total(slvt) / $total(cells) : 0.0}]
puts $report [format "SLVT share of standard cells: %.1f%% (limit 32%%)" $share]
close $report
report_results >> $out_dir/report.txt
puts "synth: $total(cells) cells, $total(flops) flip-flops, [format %.1f%% $share] SLVT, $total(macros) macros"

# Stop above the specification's SLVT share
if {$share > 32.0} {
  error [format "SLVT cells are %.1f%% of the standard cells, above 32%%" $share]
}

# Stop where a flip-flop with an asynchronous reset, which has no scan twin, sits outside a reset synchronizer
if {[info exists unscannable]} {
  error "[llength $unscannable] flip-flops with an asynchronous reset lie outside the reset synchronizers, such as [lindex $unscannable 0]"
}

write_netlist -flat -paths $out_dir/lsu.v
