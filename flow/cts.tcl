# Clock tree

source [file dirname [info script]]/corners.tcl
source $::env(PNR_HOOKS)
read_db $::env(PLACED_DB)
read_sdc $::env(STAGE_SDC)
source $::env(SET_RC_TCL)

# Estimate wires with the layers' resistance and capacitance fitted to an
# extraction of this block's routing (run R20)
source [file dirname [info script]]/layer_rc.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set block [ord::get_db_block]
set out_dir $::env(RESULTS_DIR)/3_cts

# Estimate clock wires on M5, whose resistance is well under the platform's
# average for clock wires
set_wire_rc -clock -layer M5

# Take the tag macros' clock pins off their nets
#
# The tree builder would put these macros on a tree of their own and clock
# them well ahead of the registers that they talk to. Each clock pin is hung
# on the register tree of the same net once that tree is built. A data
# macro's clock gate stays on the tree, which counts the gate's delay to
# the macro like that of a register's gate. Taken off and hung beside a
# leaf buffer, the gate clocked its macro 48 to 74 ps after the registers
# and cost 251 hold cells on the macros' inputs (run R20).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set macro_clocks {}
set gated_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set gate [driver_of [$iterm getNet]]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
      incr gated_macros
    } else {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off their nets, $gated_macros behind clock gates left on the tree"

# Take the spare flip-flops' clock pins off clk too
#
# The spare registers stand in the spare clusters, often in channels away
# from other registers, and the tree builder gave them 98 buffers of their
# own (run R22). Each is hung on the nearest leaf net once the tree is built.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_flop_\d+$} [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend spare_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $spare_clocks] spare flip-flop clock pins taken off their nets"

# Build the trees of clk and pclk from buffers alone, so that a macro hung on
# any leaf keeps the clock's polarity
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $buffers -no_inverters \
  {*}[pnr_tree_options]

# Find the registers below a net through the tree's buffers
proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc register_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
          && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Find the leaf buffer of a net's register tree nearest to a point
proc nearest_leaf_buffer {root x y} {
  set leaf_buffer ""
  set nearest_distance 0
  foreach sink [register_sinks $root] {
    set driver [driver_of [$sink getNet]]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      continue
    }
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_buffer eq "" || $distance < $nearest_distance} {
      set leaf_buffer $driver
      set nearest_distance $distance
    }
  }
  return [list $leaf_buffer $nearest_distance]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]

# Give each other macro a buffer of its own, a sibling of the leaf buffer
# nearest to its clock pin on the macro's own net, so that the macro is
# clocked with its registers. Hung on a leaf net instead, a macro was
# clocked over 100 ps after them.
foreach pair $macro_clocks {
  lassign $pair macro_pin root
  set macro [$macro_pin getInst]
  lassign [$macro_pin getAvgXY] placed pin_x pin_y
  lassign [nearest_leaf_buffer $root $pin_x $pin_y] leaf_buffer nearest_distance
  if {$leaf_buffer eq ""} {
    $macro_pin connect $root
    puts "cts: [$macro getName] on [$root getName], which has no buffer tree"
    continue
  }
  set parent [input_net $leaf_buffer]
  $macro_pin connect $parent

  # Place the buffer halfway between the leaf buffer and the clock pin, which
  # shares the wire between the parent net and the macro's own
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  set location [list [expr {($leaf_x + $pin_x) / 2.0 / $dbu}] [expr {($leaf_y + $pin_y) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [list [get_pins "[$macro getName]/[[$macro_pin getMTerm] getName]"]] \
    -location $location -buffer_name macro_clock_buffer -net_name macro_clock
  puts [format "cts: %s behind a sibling of %s on %s, %.1f um away" [$macro getName] [$leaf_buffer getName] \
    [$parent getName] [expr {double($nearest_distance) / $dbu}]]
}

# Hang each spare flip-flop on the leaf net nearest to it. One farther than
# 20 um from every leaf buffer gets a buffer of its own beside that leaf
# buffer, as a tag macro does, since a stub of up to 75 um would load the
# leaf net and delay its registers (run R22).
set spare_stub_limit [expr {20 * $dbu}]
foreach pair $spare_clocks {
  lassign $pair clock_pin root
  set flop [$clock_pin getInst]
  lassign [$clock_pin getAvgXY] placed pin_x pin_y
  lassign [nearest_leaf_buffer $root $pin_x $pin_y] leaf_buffer nearest_distance
  if {$leaf_buffer eq ""} {
    error "cts: no leaf buffer on [$root getName] for [$flop getName]"
  }
  if {$nearest_distance <= $spare_stub_limit} {
    foreach output [$leaf_buffer getITerms] {
      if {[$output isOutputSignal]} {
        $clock_pin connect [$output getNet]
      }
    }
    puts [format "cts: %s on the leaf net of %s, %.1f um away" [$flop getName] [$leaf_buffer getName] \
      [expr {double($nearest_distance) / $dbu}]]
    continue
  }
  set parent [input_net $leaf_buffer]
  $clock_pin connect $parent
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  set location [list [expr {($leaf_x + $pin_x) / 2.0 / $dbu}] [expr {($leaf_y + $pin_y) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [list [get_pins "[$flop getName]/CLK"]] \
    -location $location -buffer_name spare_clock_buffer -net_name spare_clock
  puts [format "cts: %s behind a sibling of %s on %s, %.1f um away" [$flop getName] [$leaf_buffer getName] \
    [$parent getName] [expr {double($nearest_distance) / $dbu}]]
}

# Give a buffer to a clock port that still drives its sinks directly. The
# tree builder can leave a clock of ten registers or fewer without a tree.
foreach clock_port {clk pclk} {
  set net [[$block findBTerm $clock_port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[is_clock_buffer [$iterm getInst]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${clock_port}_root_buffer -net_name ${clock_port}_root
    puts "cts: $clock_port had no tree, so it got a buffer"
  }
}

# Stitch the scan chains again by clock leaf
source [file dirname [info script]]/scan_reorder.tcl

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
}

# Buffer high-fanout nets, scan_en among them
repair_design
set scan_enable [[$block findBTerm scan_en] getNet]
puts "cts: scan_en drives [llength [$scan_enable getITerms]] pins directly"

# Repair setup in the functional mode, with scan_en held at 0 as sign-off
# holds it there. Scan shift runs at 10 ns, where the paths from scan_en
# have time to spare, so at the core period they would only take the
# repair's effort from the functional paths.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10

# Repair hold at both corners with scan_en free, so that the shift paths
# from each QN to the next SI get their delay cells too. The fakeram inputs
# need about 50 ps of hold, so each takes a few delay buffers.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# Report setup in the functional mode and hold with the shift paths
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 > $out_dir/setup.txt
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 > $out_dir/hold.txt
report_design_area

write_db $::env(RESULTS_DIR)/3_cts.odb
write_def $::env(RESULTS_DIR)/3_cts.def
