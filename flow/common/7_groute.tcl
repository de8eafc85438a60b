# ----------------------------------------------------------------------------
# 7_groute.tcl : global route and timing repair on routed estimates
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/$level/settings.tcl

open_tree_stage 6_cts
set_dont_use [concat [read_list $tech/dont_use.txt] $other_flops]
source $tech/[expr {$level eq "dbe_top" ? "routing_top" : "routing_partition"}].tcl
if {[file exists flow/$level/routing.tcl]} {
  source flow/$level/routing.tcl
}
set_placement_padding -global -left $cell_padding -right $cell_padding

# ============================================================================
# Global route
# ============================================================================
global_route -congestion_report_file $build/7_groute.congestion.rpt
estimate_parasitics -global_routing

# ============================================================================
# Timing repair
# ============================================================================
global_route -start_incremental
repair_design_with_scan_enable -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [read_list $tech/hold_cells.txt]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [read_list $tech/hold_cells.txt]
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_groute.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 7_groute

connect_supplies
save_stage 7_groute
write_guides $build/7_groute.guide
