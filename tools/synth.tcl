# ----------------------------------------------------------------------------
# synth.tcl : synthesis of one level for the slow corner
# ----------------------------------------------------------------------------

set level   $::env(LEVEL)
set build   $::env(BUILD)
set tech    $::env(TECH)
set sdc     $::env(SDC_FUNC)
set sources $::env(RTL_FILES)

source flow/common/kit.tcl

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================
set libraries [liberty_files SS]
if {$level eq "dbe_top"} {
  set slice_view build/dbe_slice/dbe_slice_ss.lib
  if {[file exists $slice_view]} {
    lappend libraries $slice_view
  }
}
read_liberty {*}$libraries

set_dont_use [concat [read_list $tech/dont_use.txt] $other_flops]

read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $tech/layer_rc.tcl

set ties [read_list $tech/tie_cells.txt]
set_tie_cells -high [lsearch -inline -glob $ties TIEHI*] -low [lsearch -inline -glob $ties TIELO*]

# ============================================================================
# Registers
# ============================================================================
# Registers keep their names and polarity, so that equivalence pairs them and
# the sign-off RTL check can follow constant and equal ones.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Design
# ============================================================================
if {$level eq "dbe_top"} {
  read_rtl -top $level -blackbox dbe_slice -ignore_assertions {*}$sources
} else {
  read_rtl -top $level -ignore_assertions {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $build/1_synth.stages

# ============================================================================
# Results
# ============================================================================
write_netlist $build/1_synth.v
report_results > $build/1_synth.results.rpt
report_cell_usage > $build/1_synth.cells.rpt
report_checks -path_count 20 > $build/1_synth.timing.rpt

# Cell counts by kind
set counts [dict create logic 0 flops 0 buffers 0 macros 0 boxes 0]
set flavours [dict create L 0 R 0 SL 0]
set area [dict create logic 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq "dbe_slice"} {
    dict incr counts boxes
    continue
  }
  if {[get_property $cell is_macro] || [lsearch -exact $macro_masters $master] >= 0} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + [get_property $cell area]}]
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr counts flops
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
  dict set area logic [expr {[dict get $area logic] + [get_property $cell area]}]
}
set total [expr {[dict get $counts logic] + [dict get $counts flops] \
  + [dict get $counts buffers] + [dict get $counts macros] + [dict get $counts boxes]}]

set stat [open $build/1_synth.stat w]
puts $stat [format "%-24s %10s" level $level]
puts $stat [format "%-24s %10d" logic_cells [dict get $counts logic]]
puts $stat [format "%-24s %10d" flops [dict get $counts flops]]
puts $stat [format "%-24s %10d" buffers_inverters [dict get $counts buffers]]
puts $stat [format "%-24s %10d" macros [dict get $counts macros]]
puts $stat [format "%-24s %10d" partitions [dict get $counts boxes]]
puts $stat [format "%-24s %10d" instances $total]
puts $stat [format "%-24s %10.1f" cell_area_um2 [dict get $area logic]]
puts $stat [format "%-24s %10.1f" macro_area_um2 [dict get $area macros]]
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
foreach flavour {L R SL} {
  puts $stat [format "%-24s %10.3f" share_[string tolower $flavour]vt \
    [expr {$cells ? double([dict get $flavours $flavour]) / $cells : 0.0}]]
}
close $stat
