# Power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# M1 rails are strapped on M2 and joined to pairs of vertical M5 straps,
# which also run over the macros. Each pitch is a whole number of tracks.
# Horizontal M6 straps of 0.288 um, one per rail every 5.504 um (86 tracks),
# take about 16% of M6 tracks. Each rail has a 0.544 um M7 strap every
# 19.968 um (312 tracks, the nearest on-track pitch under 20 um), the two
# rails 156 tracks apart, for about 7% of M7 tracks. The M7 straps are the
# block's supply pins and carry its feed points.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.464 -pitch 5.504 -offset 0.5 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.44 -pitch 19.968 -offset 2.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts by the deck's 45 nm rule, since pdngen's own arrays
# stand 34 nm apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check that every supply shape of every macro has a via from the grid
set cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach box [$sbox getViaBoxes] {
        if {[[$box getTechLayer] getName] eq "V4"} {
          lappend cuts [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set width [$master getWidth]
  set reached 0
  set shapes 0
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        incr shapes
        if {[$inst getOrient] eq "MY"} {
          set x1 [expr {[$box xMin] + $width - [$shape xMax]}]
          set x2 [expr {[$box xMin] + $width - [$shape xMin]}]
        } else {
          set x1 [expr {[$box xMin] + [$shape xMin]}]
          set x2 [expr {[$box xMin] + [$shape xMax]}]
        }
        set y1 [expr {[$box yMin] + [$shape yMin]}]
        set y2 [expr {[$box yMin] + [$shape yMax]}]
        foreach cut $cuts {
          lassign $cut net x y
          if {$net eq $net_name && $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            incr reached
            break
          }
        }
      }
    }
  }
  if {$reached != $shapes} {
    error "pdn: [$inst getName] has [expr {$shapes - $reached}] of $shapes supply shapes without a via"
  }
}
puts "pdn: every supply shape of every macro has a via to the M5 straps"
check_power_grid -net VDD
check_power_grid -net VSS
