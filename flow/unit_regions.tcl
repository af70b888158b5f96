# Line-state region

# Hold the line-state array in the upper arm east of banks 0 to 3, level
# with the banks. Left free on release 3.0's netlist, the placer put it at
# the east end of the lower band and split the load buffer between the lower
# band and this channel, which spread each slot's registers over
# 100 x 85 um (run R20). The region keeps clear of the channel between the
# bank groups, where the crossbars run, and of a strip along the notch edge
# for pipe 0's stages, since the placer keeps every other cell out of it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo 4.0
set notch_strip 6.0

set bank_east ""
set bank_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {g_bank\\?\[[0-3]\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    if {$bank_east eq "" || [$box xMax] > $bank_east} {
      set bank_east [$box xMax]
    }
    if {$bank_bottom eq "" || [$box yMin] < $bank_bottom} {
      set bank_bottom [$box yMin]
    }
  }
}
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {$notch eq "" || [$box getDX] * [$box getDY] > [$notch getDX] * [$notch getDY]} {
    set notch $box
  }
}
if {$bank_east eq "" || $notch eq ""} {
  error "place: the line-state region needs banks 0 to 3 and the notch's blockage"
}
set left [expr {$bank_east + round($halo * $micron)}]
set bottom $bank_bottom
set right [expr {[$notch xMin] - round($notch_strip * $micron)}]
set top [[$block getCoreArea] yMax]

set region [odb::dbRegion_create $block line_state]
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region line_state]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_line_state.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "place: no u_line_state cells for the line-state region"
}
puts [format "place: %d line-state cells held in %.1f x %.1f um east of the upper banks" $members \
  [expr {double($right - $left) / $micron}] [expr {double($top - $bottom) / $micron}]]
