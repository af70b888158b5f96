# Floorplan

source [file dirname [info script]]/setup.tcl
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

# Round down or up to a multiple of a grid, in microns
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Name of the scan twin of a flip-flop master, or an empty string
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

# Measure cells and macros, counting each flip-flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cell area %.1f um2 with scan flip-flops, macro area %.1f um2" $cell_area $macro_area]

# Size the L
#
# The die is a 1.4:1 box whose upper-right quarter is notched for the core's
# integer pipeline. The core is the L inset by the margin on every edge, and
# its area is set by the starting utilization:
#   (1.4 H - 2 m)(H - 2 m) - 1.4 H * H / 4 = (cells + macros) / utilization
set utilization 0.53
set aspect 1.4
set margin 2.16
set row_height 0.27
set site_width 0.054
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$aspect - $aspect / 4.0}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $l_area}]
set sized_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Hold the outline fixed at RTL freeze (commit b537671), which this formula
# gave. A later netlist moves only the utilization, which the floorplan
# check holds to its band.
set frozen_height 196.560
puts [format "floorplan: %.0f%% would give a height of %.3f um, the frozen outline has %.3f um" \
  [expr {100.0 * $utilization}] $sized_height $frozen_height]

# Keep both halves of the die on whole rows and sites
set height [expr {round($frozen_height / (2 * $row_height)) * 2 * $row_height}]
set width [expr {round($aspect * $height / (2 * $site_width)) * 2 * $site_width}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]

set die [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core_left $margin
set core_bottom $margin
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core [list $core_left $core_bottom  $core_right $core_bottom  $core_right $core_notch_y \
  $core_notch_x $core_notch_y  $core_notch_x $core_top  $core_left $core_top]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
  - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]

puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um" $width $height $notch_x $notch_y]
puts [format "floorplan: core area over the L %.1f um2, utilization %.1f%%" \
  $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $::env(PLACE_SITE) -die_area $die -core_area $core
source $::env(MAKE_TRACKS)

# Macro placement
#
# The data banks stand as two-macro stacks, 84 um plus a 1 um seam, in
# facing pairs whose M4 pins face a 20 um logic channel. Banks 0 to 3 fill
# the west of the upper arm, flush with its top, and banks 4 to 7 the west
# of the lower band, flush with its bottom. The fill bus from the miss table
# in the lower band then reaches both groups from the east, and the channel
# between the groups holds the APB slave at the middle of the west edge. The
# four tag macros face each other across a channel at the inner corner, the
# point nearest every bank and both notch edges, where the bank arbiter and
# both pipes' tag compare sit between them. Macros against the west, top and
# bottom edges or against each other leave no rows too short for taps. Only
# R0 and MY are used, because they keep the M4 pins on tracks.
set halo 4.0
set channel 20.0
set tag_gap 10.0
set track_y 0.048

# Keep 21 M4 tracks between macros that would otherwise abut, since their
# edge pins and supply stripes break spacing rules across the seam
set macro_gap 1.008

set banks {}
set tags {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64" && [regexp {g_bank\\?\[(\d+)\\?\].*u_sram_way(01|23)} $name -> bank way]} {
    dict set banks $bank $way $inst
  } elseif {$master eq "fakeram7_128x64" && [regexp {u_tag_array(\d+).*u_sram_way(01|23)} $name -> port way]} {
    dict set tags $port $way $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || [dict size $tags] != 2} {
  error "floorplan: expected 8 banks and 2 tag arrays, found [dict size $banks] and [dict size $tags]"
}

proc place_stack {upper lower x y_lower orientation} {
  set height [microns [[$lower getMaster] getHeight]]
  place_macro -macro_name [$lower getName] -location [list $x $y_lower] -orientation $orientation -exact
  place_macro -macro_name [$upper getName] -location [list $x [expr {$y_lower + $height + $::macro_gap}]] \
    -orientation $orientation -exact
}

set bank_width [microns [[[dict get $banks 0 01] getMaster] getWidth]]
set bank_height [microns [[[dict get $banks 0 01] getMaster] getHeight]]
set tag_width [microns [[[dict get $tags 0 01] getMaster] getWidth]]
set tag_height [microns [[[dict get $tags 0 01] getMaster] getHeight]]

# Place the bank groups, each pair as MY | channel | R0
foreach bank [lsort -integer [dict keys $banks]] {
  set slot [expr {$bank % 4}]
  set x [expr {$core_left + ($slot / 2) * (2 * $bank_width + $channel + $macro_gap) \
    + ($slot % 2) * ($bank_width + $channel)}]
  set orientation [expr {$slot % 2 ? "R0" : "MY"}]
  if {$bank < 4} {
    set y [expr {[snap_down [expr {$core_top - $bank_height}] $track_y] - $bank_height - $macro_gap}]
  } else {
    set y [snap_up $core_bottom $track_y]
  }
  place_stack [dict get $banks $bank 01] [dict get $banks $bank 23] $x $y $orientation
}
set bank_east [expr {$core_left + 2 * (2 * $bank_width + $channel) + $macro_gap}]

# Centre the tag channel under the notch's vertical edge, or set the cluster
# back to back with bank 7 where the gap between them would hold short rows
set tag_left [expr {$core_notch_x - $channel / 2.0 - $tag_width}]
if {$tag_left < $bank_east + 2 * $halo + 14.0} {
  set tag_left [expr {$bank_east + $macro_gap}]
}
set tag_y [expr {[snap_down [expr {$core_notch_y - $tag_gap - $tag_height}] $track_y] - $tag_height - $macro_gap}]
place_stack [dict get $tags 0 01] [dict get $tags 0 23] $tag_left $tag_y MY
place_stack [dict get $tags 1 01] [dict get $tags 1 23] [expr {$tag_left + $tag_width + $channel}] $tag_y R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}

# Block the notch for cells, wires and pins
#
# The die polygon already leaves the notch out, and the polygon floorplan
# covers it with an obstruction on every layer, flush with the notch edges,
# which the DEF leaves out. The placement blockage and these obstructions,
# set 0.1 um inside the notch, keep the placer, the grid and the routers,
# which work on the die's bounding box, out of it in the DEF as well. The
# router's check reads each notch pin as touching the flush obstruction
# (tests/notch_pins.tcl).
set standoff 0.1
create_blockage -region [list $notch_x $notch_y $width $height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [to_dbu [expr {$notch_x + $standoff}]] \
      [to_dbu [expr {$notch_y + $standoff}]] [to_dbu $width] [to_dbu $height]
  }
}

# Rows and taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# Pins
source [file dirname [info script]]/pins.tcl

# Scan flip-flops
source [file dirname [info script]]/scan_swap.tcl

# Power grid
source [file dirname [info script]]/pdn.tcl

report_design_area
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
