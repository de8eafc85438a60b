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
source flow/common/eco.tcl
if {$hold_scan_enable_tree} {
  set enable_tree [get_cells [scan_enable_tree]]
  puts "scan enable tree held: [llength $enable_tree] cells"
  set_dont_touch $enable_tree
}
if {[info exists clock_padding_target]} {
  extract_wires $rules 1
  trim_clock_padding $clock_padding_target $clock_padding_floor $clock_padding_span
}
tighten_port_hold
repair_routed $rules $routed_setup_margin $routed_hold_margin $routed_slew_margin

# Delay cells are kept for hold repair alone
unset_dont_use [read_list $tech/hold_cells.txt]
repair_routed_hold $rules $routed_setup_margin $routed_hold_margin
set_dont_use [read_list $tech/hold_cells.txt]
if {$hold_scan_enable_tree} {
  unset_dont_touch $enable_tree
}
# Each mending routes its nets again, and the router may lengthen neighbours
# on the way, so the wires are extracted and mended again until a round finds
# no pin over the share. The scan enable is a constant in both modes, and the
# timer gives a constant net no slew, while sign-off judges the slew of its
# tree, so the mending reads the slews with the scan enable free.
if {[info exists slew_mend_share]} {
  unset_case_analysis [get_ports scan_en]
  for {set round 1} {$round <= $slew_mend_rounds} {incr round} {
    extract_wires $rules 1
    if {[mend_slew $slew_mend_share $slew_mend_buffer] == 0} {
      break
    }
  }
  set_case_analysis 0 [get_ports scan_en]
}
if {[info exists port_path_slack]} {
  extract_wires $rules 1
  speed_output_paths $port_path_slack $routed_hold_margin
}
if {[info exists setup_path_slack]} {
  extract_wires $rules 1
  speed_setup_paths $setup_path_slack $routed_hold_margin
  extract_wires $rules 1
  size_setup_paths $setup_path_slack
}

set markers [mend_markers]
puts "router markers left: $markers"

# The database is written before extraction, which drops the router's
# patches.
save_stage 8_eco
read_constraints [sdc_file func] 1
set_propagated_clock [all_clocks]
extract_wires $rules
report_stage 8_eco
