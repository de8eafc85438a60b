# ----------------------------------------------------------------------------
# 6_cts.tcl : engine clock tree and timing repair
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/dbe_top/settings.tcl

read_db $build/5_place.odb
read_corner_libraries
read_constraints [sdc_file func]
source $tech/layer_rc.tcl
set_wire_rc -signal -layers $estimate_layers

set block [ord::get_db_block]
set_placement_padding -global -left $cell_padding -right $cell_padding
set_dont_use [concat [read_list $tech/dont_use.txt] $other_flops]
source $tech/routing_top.tcl
source flow/dbe_top/routing.tcl

# ============================================================================
# Fences
# ============================================================================
# The fences have placed the stages, and are lifted before any buffer is
# added. The legalizer keeps other cells out of a fence, so with the fences
# kept, repair buffers piled up at the ingress fence's east edge with 8
# router markers among them, and the tree builder's buffers of the west port
# stages stood up to 80 um from their sinks.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ============================================================================
# Port buffers
# ============================================================================
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Later setup repair took the buffers of cmd_data[2] and [3] out again, so
# that the ports met logic directly, which sign-off refuses.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
estimate_parasitics -placement
repair_design_with_scan_enable -slew_margin $slew_margin
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================
# The slice clock pins are sinks with the insertion delay of the slice's
# view, so the trunk behind each root gate and the top's own registers are
# balanced to the registers inside the slices.
# Leaf clusters are held to a span of their own, because a leaf of the first
# tree reached 35 egress registers over 81 by 39 um and gave them 135 ps of
# slew. The trunk to the strip runs about 1,000 um, and with hops of up to
# 150 um between buffers as large as BUFx24 the latest top register came
# 614 ps after the port in place of 751 ps.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -sink_clustering_max_diameter $clock_leaf_span \
  -distance_between_buffers $clock_buffer_distance

# ============================================================================
# Timing repair
# ============================================================================
read_constraints [sdc_file func] 1
set_propagated_clock [all_clocks]
tighten_port_hold
source $tech/layer_rc.tcl
set_wire_rc -signal -layers $estimate_layers
estimate_parasitics -placement

repair_design_with_scan_enable -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

# Delay cells are kept for hold repair alone
unset_dont_use [read_list $tech/hold_cells.txt]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [read_list $tech/hold_cells.txt]
detailed_placement
check_placement -verbose

read_constraints [sdc_file func] 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 6_cts

connect_supplies
save_stage 6_cts
