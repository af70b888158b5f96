# Output port removal

lassign $argv top port in_file out_file
set channel [open $in_file]
set text [read $channel]
close $channel

# Drop the port from the module header
set pattern "module\\s+\\\\?${top}\\s*\\((\[^)\]*)\\);"
if {![regexp -indices $pattern $text header list]} {
  puts stderr "remove_output: no module $top in $in_file"
  exit 1
}
set ports [lmap name [split [string range $text {*}$list] ,] {string trim $name}]
set kept [lsearch -all -inline -exact -not $ports $port]
if {[llength $kept] == [llength $ports]} {
  puts stderr "remove_output: $top has no port $port"
  exit 1
}
set text [string replace $text {*}$header "module ${top}([join $kept {, }]);"]

# Declare the port as a wire, which its drivers still drive
set declaration "(\\n\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?${port}\\s*;)"
if {[regsub $declaration $text {\1wire\2} text] != 1} {
  puts stderr "remove_output: no single output declaration of $port in $in_file"
  exit 1
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "remove_output: $port of $top is a wire in $out_file"
