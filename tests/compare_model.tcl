# Timing model against flat timing

# One corner and one view a session: the routed netlist flat in the timer,
# the routed database flat in the router that wrote the model, or the model
# alone in a wrapper with the block's ports. The model session then sets its
# figures beside those of both flat views.
set corner $::env(CORNER)
set view $::env(VIEW)
set work $::env(WORK_DIR)
set ::clock_tree_built 1
set hold_sign 1

# Read the parasitics ahead of the constraints, so that the port budgets
# count from the extracted tree, and again after the loads that they set
if {$view eq "flat"} {
  foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design lsu
  read_spef $::env(SPEF)
  read_sdc $::env(MODEL_SDC)
  read_spef $::env(SPEF)
} elseif {$view eq "router"} {
  set ::env(CORNERS) $corner
  source [file join [file dirname [info script]] .. flow corners.tcl]

  # The router's path reports give a hold check's margin the opposite sign
  set hold_sign -1
  read_db $::env(DATABASE)
  read_spef -corner $corner $::env(SPEF)
  read_sdc $::env(MODEL_SDC)
  read_spef -corner $corner $::env(SPEF)
} else {

  # Wrap the model in a top with the block's ports
  read_liberty $::env(MODEL_LIB)
  set library [get_name [lindex [get_libs *] 0]]
  set ports {}
  set declarations {}
  foreach port [get_lib_pins $library/lsu/*] {
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set indices [lmap bit [get_lib_pins $library/lsu/$name\[*\]] {
        regexp {\[(\d+)\]$} [get_name $bit] -> index
        set index
      }]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend ports $name
    lappend declarations "  [get_property $port direction] $range$name;"
  }
  set wrapper $work/model_top_$corner.v
  set channel [open $wrapper w]
  puts $channel "module lsu_model_top ([join $ports {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  lsu u_model ([join [lmap name $ports {string cat .$name ($name)}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design lsu_model_top
  read_sdc $::env(MODEL_SDC)
}
puts "compare_model: $view view at the $corner corner read"
if {$view eq "model"} {
  puts "compare_model: model $::env(MODEL_LIB), library $library"
}

# Report the worst path of one kind as a dict of its figures in ps, or an
# empty dict where the port has no constrained path. The report is read by
# pattern, because the router has no JSON package.
proc worst_path {args} {
  with_output_to_variable text [list report_checks {*}$args -format json]
  set worst {}
  foreach check [lrange [split [string map [list "\"type\": " \x01] $text] \x01] 1 end] {
    set path [dict create]
    regexp {^"([^"]*)"} $check -> type
    dict set path type $type
    foreach field {startpoint endpoint source_clock target_clock} {
      set value ""
      regexp "\"$field\": \"(\[^\"\]*)\"" $check -> value
      dict set path $field $value
    }
    foreach field {data_arrival_time crpr margin slack} {
      regexp "\"$field\": (\[-+0-9.e\]+)" $check -> value
      dict set path $field [expr {$value * 1e12}]
    }
    set source [string range $check [string first "\"source_path\"" $check] end]
    regexp {"arrival": ([-+0-9.e]+)} $source -> value
    dict set path port_arrival [expr {$value * 1e12}]
    set latency 0.0
    set start [string first "\"target_clock_path\"" $check]
    if {$start >= 0} {
      set target [string range $check $start [string first "\"data_arrival_time\"" $check]]
      set latency [expr {[lindex [regexp -all -inline {"arrival": ([-+0-9.e]+)} $target] end] * 1e12}]
    }
    dict set path latency $latency
    if {![dict size $worst] || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Measure each port. An input's setup is its data delay to the capturing
# register, plus the register's setup, less that register's clock latency
# and the common path credit, and its hold likewise. An output's delay is
# its arrival after the launching clock edge at the clock port. These are
# the figures that the model's arcs stand for.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_names} {
    continue
  }
  switch [get_property $port direction] {
    input {
      set kinds {setup max hold min}
      set side -from
    }
    output {
      set kinds {output_max max output_min min}
      set side -to
    }
    default {
      continue
    }
  }
  foreach {kind delay} $kinds {
    set path [worst_path $side $port -path_delay $delay]
    if {![dict size $path]} {
      lappend rows [list $name $kind - none - -]
      continue
    }
    dict with path {
      set data [expr {$data_arrival_time - $port_arrival}]
      switch $kind {
        setup {set value [expr {$data + $margin - $latency - $crpr}]}
        hold {set value [expr {$latency + $hold_sign * $margin - $crpr - $data}]}
        default {set value $data_arrival_time}
      }
    }
    if {$side eq "-from"} {
      set point [dict get $path endpoint]
      set clock [dict get $path target_clock]
    } else {
      set point [dict get $path startpoint]
      set clock [dict get $path source_clock]
    }
    lappend rows [list $name $kind [format %.2f $value] [dict get $path type] $point $clock]
  }
}
set table [open $work/${view}_$corner.txt w]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "compare_model: [llength $rows] port figures in $work/${view}_$corner.txt"
if {$view ne "model"} {
  exit 0
}

# Set the model's figures beside those of one flat view. The model may be
# pessimistic, never optimistic: a larger setup or hold, a later latest
# output or an earlier earliest output than flat timing gives.
proc compare {rows reference label} {
  global corner work
  set flat [dict create]
  set channel [open $work/${reference}_$corner.txt r]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name kind value type point clock
    dict set flat $name $kind [list $value $type $point $clock]
  }
  close $channel

  set failures 0
  set figures [dict create]
  set report [open $work/compare_${reference}_$corner.txt w]
  puts $report [format "%-24s %-10s %-5s %9s %9s %8s  %s" port figure clock "flat ps" "model ps" "diff ps" "flat path"]
  foreach row $rows {
    lassign $row name kind value type point clock
    if {![dict exists $flat $name $kind]} {
      puts "compare_model: FAIL $name has no $kind figure in $label"
      incr failures
      continue
    }
    lassign [dict get $flat $name $kind] flat_value flat_type flat_point flat_clock
    if {($flat_value eq "-") != ($value eq "-")} {
      puts "compare_model: FAIL $name $kind is constrained in one view only ($label $flat_type, model $type)"
      incr failures
      continue
    }
    if {$value eq "-"} {
      continue
    }
    set difference [expr {$value - $flat_value}]
    puts $report [format "%-24s %-10s %-5s %9.2f %9.2f %+8.2f  %s %s" $name $kind $flat_clock $flat_value $value \
      $difference $flat_type $flat_point]

    # Keep path-delay bounds apart, since the model turns them into
    # checks against the clock
    if {$flat_type ni {check output_delay}} {
      dict lappend figures exceptions [list $name $kind $flat_value $value $difference $flat_type]
      continue
    }
    set pessimism [expr {$kind eq "output_min" ? -$difference : $difference}]
    dict lappend figures "$kind $flat_clock" [list $name $flat_value $value $pessimism]
    if {$pessimism < -$::env(TOLERANCE_PS)} {
      puts [format "compare_model: FAIL %s %s is %.2f ps optimistic against %s (flat %.2f, model %.2f)" \
        $name $kind [expr {-$pessimism}] $label $flat_value $value]
      incr failures
    }
  }
  close $report

  # Print the worst figure of each kind in both views, and the spread of
  # the model's pessimism over the ports
  puts "compare_model: $corner corner, model against $label"
  puts [format "compare_model:   %-24s %-5s %9s %9s %8s  %s" figure clock "flat ps" "model ps" "diff ps" \
    "model pessimism over the ports, ps"]
  foreach {kind text pick} {setup "input setup, largest" max hold "input hold, largest" max
      output_max "output delay, latest" max output_min "output delay, earliest" min} {
    foreach key [lsort [dict keys $figures "$kind *"]] {
      set entries [dict get $figures $key]
      set flat_worst [tcl::mathfunc::$pick {*}[lmap entry $entries {lindex $entry 1}]]
      set model_worst [tcl::mathfunc::$pick {*}[lmap entry $entries {lindex $entry 2}]]
      set spread [lsort -real -index 3 $entries]
      set median [lindex $spread [expr {[llength $spread] / 2}] 3]
      lassign [lindex $spread end] largest_name - - largest
      puts [format "compare_model:   %-24s %-5s %9.2f %9.2f %+8.2f  %d ports, least %+.2f, median %+.2f, most %+.2f (%s)" \
        $text [lindex $key 1] $flat_worst $model_worst [expr {$model_worst - $flat_worst}] [llength $entries] \
        [lindex $spread 0 3] $median $largest $largest_name]
    }
  }
  if {[dict exists $figures exceptions]} {
    set groups [dict create]
    foreach entry [dict get $figures exceptions] {
      dict incr groups "[regsub {\[\d+\]$} [lindex $entry 0] {[*]}] [lindex $entry 1]"
    }
    set names [lmap {name count} $groups {expr {$count > 1 ? "$name ($count)" : $name}}]
    puts "compare_model:   left out above, as path-delay bounds in flat timing: [join $names {, }]"
  }
  return $failures
}

set failures [compare $rows flat "the timer's flat timing"]
incr failures [compare $rows router "the router's flat timing"]
if {$failures} {
  puts "compare_model: FAIL, $failures figures at the $corner corner optimistic by more than $::env(TOLERANCE_PS) ps or constrained in one view only"
  exit 1
}
puts "compare_model: PASS at the $corner corner, no figure optimistic by more than $::env(TOLERANCE_PS) ps, tables in $work/compare_*_$corner.txt"
