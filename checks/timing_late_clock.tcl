# ----------------------------------------------------------------------------
# timing_late_clock.tcl : top netlist with one slice clock delayed
# ----------------------------------------------------------------------------

lassign $argv source target slice count buffer

set channel [open $source]
set text [read $channel]
close $channel

# The slice's clock pin moves to the end of a buffer chain
set instance "dbe_slice\\s+$slice\\s*\\(\[^;\]*?\\.clk_core\\("
if {![regexp -indices "${instance}(\[^)\]+)\\)" $text -> net]} {
  puts "ERROR: no clk_core pin of $slice in $source"
  exit 1
}
set driver [string trim [string range $text {*}$net]]
set text [string replace $text {*}$net "late_clock_$count"]

# Wires after the module header, buffers before its end
set wires ""
set buffers ""
set input $driver
for {set index 1} {$index <= $count} {incr index} {
  append wires " wire late_clock_$index;\n"
  append buffers " $buffer late_clock_buffer_$index (.A($input),\n    .Y(late_clock_$index));\n"
  set input "late_clock_$index"
}

set header [expr {[string first ";" $text [string first "module dbe_top" $text]] + 1}]
set text "[string range $text 0 $header]$wires[string range $text $header+1 end]"
set end [string last "endmodule" $text]
set text "[string range $text 0 $end-1]$buffers[string range $text $end end]"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "$slice clk_core behind $count $buffer cells in $target"
