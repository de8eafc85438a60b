# ----------------------------------------------------------------------------
# handoff_flat.tcl : port slack of the flat engine for the read-back
# ----------------------------------------------------------------------------

source checks/timing_session.tcl
source checks/handoff_ports.tcl

# The budgets count from the register that the SDC picked nearest the mean
# clock arrival. Its early and late arrival let the Liberty session place
# the same budgets against the engine's clock pin.
set results [open $out.ports w]
foreach clock {clk_core apb_pclk} {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    fail "no reference register for $clock"
  }
  set pin [lindex $words $at+1]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    fail "no $clock arrival at [get_full_name $pin]:\n$text"
  }
  puts $results [format "clock %-16s %9.2f %9.2f %s" $clock $early $late [get_full_name $pin]]
  puts $results [format "driver %-15s %9.2f" $clock [driver_delay $clock]]
}

set count [write_port_slacks $results]
close $results
puts "flat: $count ports of $mode $corner written to $out.ports"
