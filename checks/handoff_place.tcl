# ----------------------------------------------------------------------------
# handoff_place.tcl : engine placed as a macro in a trivial floorplan
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set lef    $::env(HANDOFF_LEF)
set report $::env(HANDOFF_REPORT)
set work   $::env(HANDOFF_WORK)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

if {![file isfile $lef]} {
  fail "missing $lef"
}
read_lef $tech_lef
foreach path [concat $cell_lefs [list $lef]] {
  read_lef $path
}

set netlist $work/chip.v
set channel [open $netlist w]
puts $channel "module handoff_chip ();\n  dbe_top u_engine ();\nendmodule"
close $channel
read_verilog $netlist
link_design handoff_chip

# A margin of 20 um on every side of the engine
set master [[ord::get_db] findMaster dbe_top]
set width  [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
  -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]] -site $site_name
source $track_script
place_macro -macro_name u_engine -location {20 20} -orientation R0

set inst [[ord::get_db_block] findInst u_engine]
set box  [$inst getBBox]
set out  [open $report w]
puts $out [format "placed       u_engine at (%.3f %.3f), %s, %s" \
  [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient] [$inst getPlacementStatus]]
set result PASS
# The placer snaps the origin to the grid of the pins' layers
if {abs([$box xMin] - 20000) > 270 || abs([$box yMin] - 20000) > 270 ||
    [$box getDX] != [$master getWidth] || [$box getDY] != [$master getHeight]} {
  set result FAIL
}
puts $out "place $result"
close $out
if {$result ne "PASS"} {
  exit 1
}
