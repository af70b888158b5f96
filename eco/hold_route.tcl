# Route changed nets with every other wire held

source $::env(PNR_HOOKS)

# Read the change, whose changed nets are unrouted, or in a check the
# spliced result
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set checking [info exists ::env(HOLD_CHECK)]
read_def [expr {$checking ? $::env(HOLD_CHECK) : $::env(HOLD_DEF)}]
set block [ord::get_db_block]
set work $::env(HOLD_WORK)
set attempt $::env(HOLD_ATTEMPT)
lassign [split $::env(HOLD_LAYERS) -] bottom top
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]

proc read_names {path} {
  set names {}
  set handle [open $path r]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      dict set names [string trim $line] 1
    }
  }
  close $handle
  return $names
}
set changed [read_names $::env(HOLD_NETS)]
set released [read_names $::env(HOLD_RELEASED)]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]

# Count the violations that touch a routed net. The rest lie between held
# shapes, which the check takes one by one where the wires they came from
# are whole, and the layout keeps those wires. A further call of the router
# goes on from its wires.
proc routed_violations {report} {
  set count 0
  set named {}
  set handle [open $report r]
  set entries [lrange [split [string map {"violation type:" "\x01"} [read $handle]] "\x01"] 1 end]
  close $handle
  foreach entry $entries {
    set nets [regexp -all -inline {net:(\S+)} $entry]
    set nets [lmap {match name} $nets {set name}]
    set ours 0
    foreach name $nets {
      if {[dict exists $::changed $name] || [dict exists $::released $name]} {
        set ours 1
      }
    }
    if {$ours} {
      incr count
      foreach name $nets {
        dict set named $name 1
      }
      if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $entry \
          match x1 y1 x2 y2 layer]} {
        lappend ::violation_boxes [list $layer $x1 $y1 $x2 $y2]
      }
    }
  }
  return [list $count [dict keys $named]]
}
set violation_boxes {}

# Check the spliced result with every wire whole, and name the held nets
# of its violations on the routed nets that lie within the change's layers
if {$checking} {
  set_thread_count $::env(THREADS)
  pnr_check_routing $work/hold_check_$attempt.rpt
  lassign [routed_violations $work/hold_check_$attempt.rpt] count named
  set handle [open $work/hold_named_$attempt.txt w]
  foreach name $named {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name] || [dict exists $released $name]
        || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set highest 0
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [[$via getTopLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        set highest [expr {max($highest, $level)}]
      }
    }
    if {$highest <= $top_level} {
      puts $handle $name
    }
  }
  close $handle
  set handle [open $work/hold_avoid_$attempt.txt w]
  foreach box $violation_boxes {
    puts $handle $box
  }
  close $handle
  puts "hold_route: try $attempt checked, $count violations on the routed nets"
  exit 0
}

# Hold every other routed net: its wire becomes special shapes, which the
# router must route round. A released net loses its wire and is routed
# anew. Record the held signal nets that lie within the change's layers.
set held 0
set shapes 0
set low [open $work/hold_low_$attempt.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $changed $name]} {
    if {$wire ne "NULL"} {
      error "hold_route: changed net $name still has wire"
    }
    continue
  }
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {[dict exists $released $name]} {
    odb::dbWire_destroy $wire
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set highest 0
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      set highest [expr {max($highest, $level)}]
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
  if {$highest <= $top_level && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
    puts $low $name
  }
}
close $low
puts "hold_route: try $attempt: [dict size $changed] changed and [dict size $released] released nets on\
  $::env(HOLD_LAYERS), $held nets held as $shapes special shapes"

# Keep the routed nets off the places where an earlier try's check found a
# violation beside a held wire, which the held shapes alone don't show
set avoided 0
if {[info exists ::env(HOLD_AVOID)] && [file exists $::env(HOLD_AVOID)]} {
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $::env(HOLD_AVOID) r]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 5} {
      continue
    }
    lassign $line layer x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} {
      continue
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    incr avoided
  }
  close $handle
}
puts "hold_route: try $attempt: $avoided places avoided"

# Route the changed and released nets alone, on the change's layers
set_thread_count $::env(THREADS)
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(HOLD_LAYERS) -clock $::env(HOLD_LAYERS)
global_route -congestion_report_file $work/hold_congestion_$attempt.rpt

for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $work/hold_drc_$attempt.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed [expr {$call - 1}] -verbose 1
  lassign [routed_violations $work/hold_drc_$attempt.rpt] count named
  puts "hold_route: try $attempt, call $call: $count violations on the routed nets"
  if {$count == 0} {
    break
  }
}
set handle [open $work/hold_named_$attempt.txt w]
puts $handle [join $named "\n"]
close $handle
write_def $work/hold_routed_$attempt.def
puts "hold_route: try $attempt routed, $count violations on the routed nets"
