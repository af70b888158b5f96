# Liberty read-back at both corners

set failures 0
proc fail {message} {
  puts "read_liberty: FAIL $message"
  incr ::failures
}

# Read each corner's model into its own corner
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(VIEWS_DIR)/lsu_$corner.lib
}

# Name the arc kinds as the listing gives them
set kind_names {
  setup setup
  hold hold
  "Reg Clk to Q" clock-to-output
  width "pulse width"
  period "minimum period"
}

# Collect each corner's pins and arcs
set pins [dict create]
set arcs [dict create]
foreach corner $corners {
  set cell [get_lib_cells -quiet lsu_$corner/lsu]
  if {$cell eq ""} {
    fail "lsu_$corner.lib holds no cell lsu in library lsu_$corner"
    continue
  }
  foreach port [get_lib_pins lsu_$corner/lsu/*] {
    if {[$port is_bus] || [$port is_pwr_gnd]} {
      continue
    }
    dict set pins $corner [get_name $port] [get_property $port direction]
  }
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set kind [expr {[dict exists $kind_names $role] ? [dict get $kind_names $role] : $role}]
    set from [$arc_set from]
    set related [expr {$from eq "NULL" ? "" : " [get_name $from]"}]
    dict set arcs $corner [get_name [$arc_set to]] "$kind$related" 1
  }
  puts "read_liberty: $corner corner, [dict size [dict get $pins $corner]] pins and [llength [$cell timing_arc_sets]] arc sets in library lsu_$corner"
}
if {$failures} {
  puts "read_liberty: FAIL, the models could not be read"
  exit 1
}

# List the arcs of each port group, counting pins by the arcs that they have
set listing [open $::env(LISTING) w]
set kinds_of_group [dict create]
foreach corner $corners {
  dict for {pin direction} [dict get $pins $corner] {
    set kinds [expr {[dict exists $arcs $corner $pin] ? [lsort [dict keys [dict get $arcs $corner $pin]]] : {}}]
    puts $listing [format "%-5s %-24s %-7s %s" $corner $pin $direction [join $kinds {, }]]
    regexp {^(req0_|req1_|ret0_|ret1_|m_axi_|apb_|scan_)?} $pin -> prefix
    set group [expr {$prefix eq "" ? $pin : "${prefix}*"}]
    set summary [expr {[llength $kinds] ? [join $kinds {, }] : "no arc"}]
    dict lappend kinds_of_group "$corner $group $direction" $summary
  }
}
close $listing
foreach corner $corners {
  foreach key [lsort -dictionary [dict keys $kinds_of_group "$corner *"]] {
    lassign $key - group direction
    set counts [dict create]
    foreach summary [dict get $kinds_of_group $key] {
      dict incr counts $summary
    }
    set parts [lmap {summary count} $counts {string cat "$count with " $summary}]
    puts [format "read_liberty: %-4s %-8s %-6s %s" $corner $group $direction [join $parts {; }]]
  }
}

# Check that both corners have the same pins, directions and arcs
if {[dict get $pins slow] ne [dict get $pins fast]} {
  fail "the slow and fast models have different pins or directions"
}
foreach pin [dict keys [dict get $pins slow]] {
  set slow [expr {[dict exists $arcs slow $pin] ? [lsort [dict keys [dict get $arcs slow $pin]]] : {}}]
  set fast [expr {[dict exists $arcs fast $pin] ? [lsort [dict keys [dict get $arcs fast $pin]]] : {}}]
  if {$slow ne $fast} {
    fail "$pin has arcs {[join $slow {, }]} at the slow corner and {[join $fast {, }]} at the fast"
  }
}

# Check the pins against the pin order, buses bit by bit
set names [dict keys [dict get $pins slow]]
set order [open $::env(PIN_ORDER) r]
gets $order header
set listed {}
while {[gets $order line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set port [lindex [split $line ,] 2]
  set bits [lsearch -all -inline -regexp $names "^[string map {[ \\[ ] \\]} $port](\\\[\\d+\\\])?\$"]
  if {![llength $bits]} {
    fail "$port of the pin order is no pin of the model"
  }
  lappend listed {*}$bits
}
close $order
foreach name $names {
  if {[llength [lsearch -all -exact $listed $name]] != 1} {
    fail "pin $name is in the pin order [llength [lsearch -all -exact $listed $name]] times"
  }
}

if {$failures} {
  puts "read_liberty: FAIL, $failures faults in the models of $::env(VIEWS_DIR)"
  exit 1
}
puts "read_liberty: PASS, both corners read with the same [llength $names] pins and arcs, listing in $::env(LISTING)"
