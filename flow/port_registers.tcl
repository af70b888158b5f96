# AXI port registers

# Hold the registers that drive or take an AXI pin in a band along the
# bottom edge under those pins. Left free, the placer pulled the write-data
# registers up to the write-back buffers, and the 471 ps left for the output
# path after the L2's 610 ps were lost on the wire back to the pins.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band_height 12.0

# Find the span of the AXI pins
set pin_left ""
set pin_right ""
foreach bterm [$block getBTerms] {
  if {![string match m_axi_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [$box xMin]
      if {$pin_left eq "" || $x < $pin_left} {
        set pin_left $x
      }
      if {$pin_right eq "" || $x > $pin_right} {
        set pin_right $x
      }
    }
  }
}
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [expr {$band_bottom + round($band_height * $micron)}]

# Collect the flip-flops on each AXI pin's net, looking through the
# buffers and inverters that synthesis put between a QN output and its pin
proc axi_registers_on {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && $other_net ne $net && ![$other_net isSpecial]} {
          lappend found {*}[axi_registers_on $other_net [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set registers {}
foreach bterm [$block getBTerms] {
  if {![string match m_axi_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach inst [axi_registers_on $net 2] {
    if {[lsearch -exact $registers $inst] < 0} {
      lappend registers $inst
    }
  }
}

# Make the band a region and put the registers in it
set region [odb::dbRegion_create $block axi_registers]
odb::dbBox_create $region $pin_left $band_bottom $pin_right $band_top
set group [odb::dbGroup_create $region axi_registers]
foreach inst $registers {
  $group addInst $inst
}
puts [format "place: %d AXI port registers held in a band %.1f um high from x %.1f to %.1f um" \
  [llength $registers] $band_height [expr {double($pin_left) / $micron}] [expr {double($pin_right) / $micron}]]
