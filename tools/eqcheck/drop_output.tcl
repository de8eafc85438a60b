# ----------------------------------------------------------------------------
# drop_output.tcl : netlist copy with one output port made a wire
# ----------------------------------------------------------------------------

lassign $argv source target port

set input [open $source]
set text [read $input]
close $input

# Port list of the module header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> ports]} {
  puts stderr "no module header in $source"
  exit 1
}
set names [lmap name [split [string range $text {*}$ports] ,] {string trim $name}]
set kept [lsearch -all -inline -not -exact $names $port]
if {[llength $kept] == [llength $names]} {
  puts stderr "no port $port in $source"
  exit 1
}
set text [string replace $text {*}$ports [join $kept ",\n    "]]

# Declaration
set declaration "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port;"
if {![regsub -line $declaration $text "\\1wire\\2 $port;" text]} {
  puts stderr "no output declaration of $port in $source"
  exit 1
}

set output [open $target w]
puts -nonewline $output $text
close $output
