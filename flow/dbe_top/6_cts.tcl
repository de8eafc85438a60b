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
# The trunk from the port to the slice clock pins and to the taps of the
# top's registers is built and fixed (trunk.tcl), and the builder builds
# only below the taps. Leaf clusters are held to a span of their own,
# because a leaf of the first tree reached 35 egress registers over 81 by
# 39 um and gave them 135 ps of slew.
source flow/dbe_top/trunk.tcl

# The nets behind the top's clock gates are built first, deepest first, so
# that each tap's tree counts the time behind its gates. In one call with
# the taps, the gated branches went unbalanced and the top's registers
# spread over 260 ps. Each tap is a call of its own, because in one call
# with the north tap the south tap's tree came out about 50 ps longer, held
# back for hold. Each call also sized the trees of the earlier
# calls like logic, 569 of their buffers to SLVT, so each tree is held once
# built, through the repair below as well.
set tree_calls [concat [lreverse [lrange $tree_levels 1 end]] [lmap net [lindex $tree_levels 0] { list $net }]]
set tree_cells {}
foreach nets $tree_calls {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -sink_clustering_max_diameter $clock_leaf_span \
    -distance_between_buffers $clock_buffer_distance -clk_nets $nets

  set queue [lmap name $nets { $block findNet $name }]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend tree_cells [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  set_dont_touch [get_cells $tree_cells]
}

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
unset_dont_touch [get_cells $tree_cells]
detailed_placement
check_placement -verbose

read_constraints [sdc_file func] 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 6_cts

connect_supplies
save_stage 6_cts
