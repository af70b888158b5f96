# Scan flip-flop swap

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

# Replace each DFFHQN by the SDFH of the same drive and threshold, which has
# only QN as well, so the logic keeps its polarity. The two cells differ in
# pin count, which swapMaster refuses, so each flip-flop is rebuilt under its
# own name on its own nets. The reset synchronizers' flip-flops have an
# asynchronous reset and no scan twin, and stay as they are.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops replaced by their scan twins"
foreach name $kept {
  puts "scan: not scanned: $name"
}

# Allow only flip-flops with an asynchronous reset to stay out of scan
foreach name $kept {
  if {![regexp {\(DFFASR} $name]} {
    error "scan: $name has no scan twin"
  }
}
