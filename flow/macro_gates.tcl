# Data macros' clock gates

# Move each data macro's clock gate, once placed, to just outside the
# macro's halo at its clock pin, where legalization seats it. Left to the
# placer, a gate sat by the enable logic and drove 42 fF of wire and pin,
# which clocked its macro 100 ps after the registers and cost seven hold
# buffers an input. Regions of one gate each held them there as well, but
# made the first placement take 739 iterations for 139 and spread the gated
# groups (run R20).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set gate_halo 4.0
set box_width 3.0
set box_height 2.16

set core [$block getCoreArea]
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    continue
  }

  # Put the box on the side of the macro that holds the pin
  lassign [$clock_pin getAvgXY] placed pin_x pin_y
  set box [$inst getBBox]
  set halo [expr {round($gate_halo * $micron)}]
  set width [expr {round($box_width * $micron)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set right [expr {[$box xMin] - $halo}]
    set left [expr {$right - $width}]
  } else {
    set left [expr {[$box xMax] + $halo}]
    set right [expr {$left + $width}]
  }
  set half_height [expr {round($box_height * $micron / 2.0)}]
  set bottom [expr {max([$core yMin], $pin_y - $half_height)}]
  set top [expr {min([$core yMax], $pin_y + $half_height)}]

  $gate setLocation [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
  $gate setPlacementStatus PLACED
  incr gates
}
puts "place: $gates macro clock gates moved to their macros' clock pins"
