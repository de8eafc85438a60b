# ----------------------------------------------------------------------------
# handoff_ports.tcl : per-port slack of the functional interfaces
# ----------------------------------------------------------------------------

# Interfaces with a budget in the specification's limits. The clocks and
# the asynchronous resets have none.
proc interface_ports {} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(ing|egr|cmd|ddn|apb)_} $name] && $name ni {apb_pclk apb_presetn}} {
      lappend ports $port
    }
  }
  return [lsort -unique $ports]
}

# Worst slack of the paths that start or end at the port, or "-" for none
proc port_slack {port delay} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.2f" [get_property [lindex $paths 0] slack]]
}

# One line a port: name, direction, setup and hold slack in ps
proc write_port_slacks {channel} {
  set count 0
  foreach port [interface_ports] {
    puts $channel [format "port %-16s %-6s %9s %9s" [get_full_name $port] \
      [get_property $port direction] [port_slack $port max] [port_slack $port min]]
    incr count
  }
  return $count
}

# Delay of the driving cell at the clock's port, on the launch side of the
# worst path from the clock to an output port. The driver sees the routed
# net in flat timing and the view's lumped pin capacitance on the view, so
# the two sessions differ by this much on every path that the clock
# launches.
proc driver_delay {clock} {
  with_output_to_variable text {
    report_checks -from [get_clocks $clock] -to [all_outputs] -path_delay max -format full_clock_expanded -digits 3
  }
  set pattern [string map [list CLOCK $clock] {\n\s*(-?[0-9.]+)\s+-?[0-9.]+ \^ CLOCK \(in\)}]
  if {![regexp $pattern $text -> delay]} {
    fail "no driver delay at the port $clock:\n$text"
  }
  return $delay
}
