# ----------------------------------------------------------------------------
# 8_eco.tcl : timing repair on extracted wires of the routed layout
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/$level/settings.tcl

open_tree_stage 8_route
set_dont_use [concat [read_list $tech/dont_use.txt] $other_flops]
source $tech/[expr {$level eq "dbe_top" ? "routing_top" : "routing_partition"}].tcl
if {[file exists flow/$level/routing.tcl]} {
  source flow/$level/routing.tcl
}
set_placement_padding -global -left $cell_padding -right $cell_padding

# Hold moves after extraction, mostly at SRAM inputs whose clock wires came
# out longer than estimated, so the routed layout is repaired on its own
# extraction and routed again where cells change.
set rules $platform_dir/rcx_patterns.rules
tighten_port_hold
unset_dont_use [read_list $tech/hold_cells.txt]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $rules -allow_connection_faults] {*}$routed_repair_args
set_dont_use [read_list $tech/hold_cells.txt]

set markers [finish_route]
puts "router markers left: $markers"

# The database is written before extraction, which drops the router's
# patches.
save_stage 8_eco
read_constraints [sdc_file func] 1
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rules -allow_connection_faults
report_stage 8_eco
