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
