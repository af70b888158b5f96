# Timing model of one corner

# Load only this corner. With several corners in one session, a fast model
# can take the slow corner's clock-to-output times, which hides hold misses
# at the top level.
source [file dirname [info script]]/corners.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/5_final.odb
set ::clock_tree_built 1

# Read constraints without set_driving_cell, since a driving cell on the
# clock port adds its delay to every arc of the model. The parasitics are
# read first so that the port budgets count from the extracted tree, and
# again after the loads that the constraints set.
set spef $::env(RESULTS_DIR)/5_final/lsu_$corner.spef
read_spef -corner $corner $spef
read_sdc $::env(MODEL_SDC)
read_spef -corner $corner $spef

set work_lib $::env(RESULTS_DIR)/6_views/lsu_$corner.lib
write_timing_model -corner $corner -library_name lsu_$corner $work_lib

# Find the ports whose arcs begin or end at an SRAM macro, and the clocks
# that reach one
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set on_macro {}
set macro_clocks {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[dict exists $macros [get_full_name $cell]]} {
      if {$name in $clock_names} {
        lappend macro_clocks $name
      } else {
        lappend on_macro $name
      }
      break
    }
  }
}
puts "timing_model: [llength $on_macro] data ports with arcs at an SRAM macro, clocks of the SRAMs: $macro_clocks"

# Describe what rests on the SRAMs' typical view
set estimates {}
if {[llength $macro_clocks]} {
  lappend estimates "the minimum period of [join $macro_clocks { and }], whose internal paths include those into and out of the SRAMs"
}
if {[llength $on_macro]} {
  lappend estimates "every arc of the [llength $on_macro] data pins so marked, which begin or end at an SRAM"
  set data_note ""
} else {
  set data_note " No data pin has an arc that begins or ends at an SRAM."
}
set estimate_text [join $estimates ", and "]

# Rewrite the model under a header of its own. The writer's own first line
# is dropped, since it names the program and its build.
set input [open $work_lib r]
set output [open $::env(VIEWS_DIR)/lsu_$corner.lib w]
set header [string map [list CORNER $corner ESTIMATES $estimate_text DATA_NOTE $data_note] {
Timing model of the lsu block at the CORNER corner, generated from the routed
layout and its extracted parasitics by make views (flow/timing_model.tcl),
with the functional-mode constraints less their driving cells. Do not edit.
The SRAM macros have a typical view only, which both corners share. Figures
that rest on it are estimates and carry the mark "estimate" below:
ESTIMATES.DATA_NOTE}]

# Fill the header into lines of at most 76 characters
set lines {}
set line ""
foreach word [regexp -all -inline {\S+} $header] {
  if {$line ne "" && [string length "$line $word"] > 76} {
    lappend lines $line
    set line $word
  } else {
    set line [string trim "$line $word"]
  }
}
lappend lines "$line */"
puts $output "/* [lindex $lines 0]"
foreach line [lrange $lines 1 end] {
  puts $output "   $line"
}

# Copy the model and mark its estimates
set pin ""
set marked 0
while {[gets $input line] >= 0} {
  if {[string match "/\* generated-by:*" $line]} {
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] && $pin in $on_macro} {
    puts $output $line
    puts $output "      /* estimate: an arc begins or ends at an SRAM macro */"
    incr marked
    continue
  }
  if {[string trim $line] eq "timing_type : minimum_period;" && $pin in $macro_clocks} {
    puts $output "        /* estimate: internal paths include the SRAMs' */"
    incr marked
  }
  puts $output $line
}
close $input
close $output
puts "timing_model: $::env(VIEWS_DIR)/lsu_$corner.lib written, $marked groups marked as estimates"
