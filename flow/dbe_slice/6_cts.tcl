# ----------------------------------------------------------------------------
# 6_cts.tcl : slice clock tree and timing repair
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/dbe_slice/settings.tcl

read_db $build/5_place.odb
read_corner_libraries
read_constraints [sdc_file func]
source $tech/layer_rc.tcl

set block [ord::get_db_block]
set_dont_use [concat [read_list $tech/dont_use.txt] $other_flops]
source $tech/routing_partition.tcl

# ============================================================================
# Port buffers
# ============================================================================
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
estimate_parasitics -placement
repair_design_with_scan_enable
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================
# The SRAM clock pins are sinks of the same tree as the registers, and the
# tree balances them with the registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew

# ============================================================================
# Timing repair
# ============================================================================
read_constraints [sdc_file func] 1
set_propagated_clock [all_clocks]
source $tech/layer_rc.tcl
estimate_parasitics -placement

repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin

# Delay cells are kept for hold repair alone
unset_dont_use [read_list $tech/hold_cells.txt]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [read_list $tech/hold_cells.txt]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts

connect_supplies
save_stage 6_cts
