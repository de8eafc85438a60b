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

# ============================================================================
# Fences
# ============================================================================
# New buffers join the fence they stand in before each legalization. Left
# out, they were pushed past the ingress fence's east edge, and 1,090 of them
# stood in 25 by 25 um there with 8 router markers among them. A clock buffer
# goes to the middle of its sinks first, since the tree builder legalizes its
# buffers outside the fences, and leaves of the egress port registers stood
# 80 um from their sinks with 131 ps of slew at them.
proc sink_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        set box [[$sink getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc fence_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        return $region
      }
    }
  }
  return NULL
}

proc join_fences {} {
  set joined 0
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock_buffer [string match clkbuf_* [$inst getName]]
    if {$clock_buffer} {
      set centre [sink_centre $inst]
    } else {
      set box [$inst getBBox]
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $centre] == 0} {
      continue
    }
    set region [fence_at {*}$centre]
    if {$region eq "NULL"} {
      continue
    }
    if {$clock_buffer} {
      $inst setLocation [lindex $centre 0] [lindex $centre 1]
      incr moved
    }
    $region addInst $inst
    incr joined
  }
  puts "cells joining a fence: $joined, clock buffers moved to their sinks: $moved"
}

# ============================================================================
# Port buffers
# ============================================================================
# Scan enable is a constant in both modes, so its tree is repaired with the
# case analysis lifted. Held, it left the slices' scan_en pins at 357 ps.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
join_fences
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================
# The slice clock pins are sinks with the insertion delay of the slice's
# view, so the trunk behind each root gate and the top's own registers are
# balanced to the registers inside the slices.
# Leaf clusters are held to a span of their own, because a leaf of the first
# tree reached 35 egress registers over 81 by 39 um and gave them 135 ps of
# slew.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -sink_clustering_max_diameter $clock_leaf_span
join_fences
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================
read_constraints [sdc_file func] 1
set_propagated_clock [all_clocks]
tighten_port_hold
source $tech/layer_rc.tcl
set_wire_rc -signal -layers $estimate_layers
estimate_parasitics -placement

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

# Delay cells are kept for hold repair alone
unset_dont_use [read_list $tech/hold_cells.txt]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [read_list $tech/hold_cells.txt]
join_fences
detailed_placement
check_placement -verbose

read_constraints [sdc_file func] 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 6_cts

connect_supplies
save_stage 6_cts
