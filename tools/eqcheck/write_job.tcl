# Equivalence job file

lassign $argv template_file findings_file threads liberty job_file

# Let an x of the RTL match any netlist value, but only where the reference holds one
set channel [open $findings_file]
set loose {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x z undriven full_case parallel_case}} {
    lappend loose $line
  }
}
close $channel
if {[llength $loose]} {
  set golden_x dont_care
  puts "write_job: [llength $loose] findings leave values open, so golden_x is dont_care, such as: [lindex $loose 0]"
} else {
  set golden_x free
  puts "write_job: the reference leaves no value open, so golden_x is free"
}

set channel [open $template_file]
set text [read $channel]
close $channel
set quoted [join [lmap file $liberty {format '%s' $file}] {, }]
set text [string map [list @LIBERTY@ $quoted @GOLDEN_X@ $golden_x @THREADS@ $threads] $text]
set channel [open $job_file w]
puts -nonewline $channel $text
close $channel
puts "write_job: $job_file written"
