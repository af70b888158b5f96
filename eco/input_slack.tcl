# Setup slack of named input pins

source [file dirname [info script]]/../flow/corners.tcl
source $::env(PNR_HOOKS)

# Time release 2.1's final layout on its own extraction, in the functional mode
read_db $::env(SLACK_DB)
pnr_time_as_signoff
read_spef -corner slow $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_case_analysis 0 [get_ports scan_en]

# Write each pin's worst setup slack in ps
set pins [open $::env(PIN_LIST) r]
set out [open $::env(SLACK_OUT) w]
set count 0
while {[gets $pins name] >= 0} {
  set slack [get_property [get_pins $name] slack_max]
  if {$slack eq "" || ![string is double $slack]} {
    error "input_slack: no slack at $name"
  }
  puts $out [format "%s %.2f" $name $slack]
  incr count
}
close $out
puts "input_slack: $count pins timed"
