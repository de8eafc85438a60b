# ----------------------------------------------------------------------------
# layout_hooks.tcl : the router's own commands and options for the layout
# ----------------------------------------------------------------------------

# The layout scripts under flow/ call these procedures where laypnr offers a
# command or an option that OpenROAD lacks, so that another router needs
# only its own copy of this file.

# Extraction that goes on past a router marker; with annotate set, the timer
# reads it at once
proc extract_wires {rules {annotate 0}} {
  set options [list -ext_model_file $rules -allow_connection_faults]
  if {$annotate} {
    lappend options -for_timing
  }
  extract_parasitics {*}$options
}

# Repair of slew, load and setup on extracted wires, routing again where
# cells change. An empty slew margin leaves the repair of slew and load at
# its default.
proc repair_routed {rules setup_margin hold_margin slew_margin} {
  set options [list -setup_margin $setup_margin -hold_margin $hold_margin -skip_hold \
    -extract_args [list -ext_model_file $rules -allow_connection_faults]]
  if {$slew_margin ne ""} {
    lappend options -design_args [list -slew_margin $slew_margin]
  }
  repair_routed_timing {*}$options
}

# Hold repair on extracted wires. The router's call also repairs setup, which
# here may neither buffer nor size down, so the delay cells that the flow
# frees around this call serve hold alone.
proc repair_routed_hold {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
    -repair_args [list -skip_buffering -skip_size_down -skip_gate_cloning] \
    -extract_args [list -ext_model_file $rules -allow_connection_faults]
}

# Router markers mended; returns the count left
proc mend_markers {} {
  return [finish_route]
}

# Arrival report at a pin in one corner
proc report_corner_arrival {corner pin digits} {
  report_arrival -scene $corner -digits $digits $pin
}
