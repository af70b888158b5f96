# Scan enable tree

# Split the loads of scan_en by location into groups of at most 24, give
# each group a buffer at its centre, and group the buffers the same way
# until the port drives no more than 24. Repair leaves the tree as built.
# The buffers above the first level drive wires that span a twentieth of
# the core, where a BUFx4 gave 334 ps of slew against the 320 ps limit. The
# first level keeps BUFx4, whose worst slew is 213 ps now that each gate's
# registers lie together again (run R20).
set fanout_limit 24
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set upper_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# Centre of an instance pin's cell
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads into a number of groups of equal size, cutting across the
# wider extent each time
proc split_loads {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $wide $loads]
  set first_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_groups / $groups)}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_loads [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

set root [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[pin_centre $iterm]]
  }
}
puts "scan: scan_en drives [llength $loads] pins"

set tree {}
set level 0
while {[llength $loads] > $fanout_limit} {
  set next_loads {}
  set index 0
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  foreach group [split_loads $loads $groups] {
    # Name the net apart from its buffer, because a parasitics reader takes
    # a node of a net that shares its driver's name for a pin of that driver
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block [expr {$level ? $upper_master : $leaf_master}] $name]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next_loads [list [$buffer findITerm A] {*}[pin_centre [$buffer findITerm A]]]
    incr index
  }
  puts "scan: scan_en tree level $level has $index buffers"
  set loads $next_loads
  incr level
}
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
