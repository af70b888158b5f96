# Clock insertion delay and skew

# One corner a session, so that no clock latency mixes corners
set corner $::env(CORNER)
set_thread_count 1
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}

# Read the routed design, its parasitics and the functional constraints
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ROUTED_SPEF)

# Latency of each register clock pin, midway between its early and late
# arrival, with the macros and clock gates apart
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [get_full_name [get_cells [$inst getName]]] $inst
  }
}

set lines [list [format "%-6s %-5s %-9s %6s %9s %9s %9s %9s" corner clock sinks count "min ps" "mean ps" "max ps" "skew ps"]]
foreach clock {clk pclk} {
  set groups [dict create registers {} macros {}]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macros [get_full_name $cell]]
        || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "report_clock: $clock reaches [get_full_name $pin] with no arrival"
    }
    dict lappend groups registers [expr {($late + $early) / 2.0}]
  }
  foreach inst [dict values $macros] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        dict lappend groups macros [expr {($late + $early) / 2.0}]
      }
    }
  }
  if {![llength [dict get $groups registers]]} {
    error "report_clock: $clock reaches no register"
  }
  puts "report_clock: $corner, $clock reaches [llength [dict get $groups registers]] registers and [llength [dict get $groups macros]] macros"
  foreach group {registers macros} {
    set latencies [dict get $groups $group]
    if {![llength $latencies]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend lines [format "%-6s %-5s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $corner $clock $group \
      [llength $latencies] $low $mean $high [expr {$high - $low}]]
  }
}
set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
