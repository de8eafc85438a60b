# ----------------------------------------------------------------------------
# timing_flat.tcl : setup and hold of the flat engine
# ----------------------------------------------------------------------------

source checks/timing_session.tcl

set report [open $out.rpt w]
puts $report [session_header "Flat timing"]
puts $report ""

# ============================================================================
# Slack and violating endpoints
# ============================================================================
set failures {}
set row [format "%-6s %-6s" $mode $corner]

foreach {check delay} {setup max hold min} {
  with_output_to_variable text { report_worst_slack -$delay -digits 2 }
  set worst [figure $text {worst slack \S+ (-?[0-9.]+)} "worst $check slack"]

  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
  set violators {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      dict set violators [get_full_name [get_property $end endpoint]] $slack
    }
  }
  set count [dict size $violators]

  puts $report [format "%-5s worst slack %9.2f ps, %d violating endpoints" $check $worst $count]
  set listed 0
  foreach {pin slack} [lsort -stride 2 -index 1 -real $violators] {
    puts $report [format "      %9.2f  %s" $slack $pin]
    if {[incr listed] == 20} break
  }
  append row [format "  %9.2f  %6d" $worst $count]
  if {$worst < 0} {
    lappend failures "$check slack $worst ps on $count endpoints"
  }
}

# ============================================================================
# Slew limits
# ============================================================================
with_output_to_variable text { report_check_types -max_slew -violators -no_line_splits -digits 2 }
set over {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin slew]} {
    dict set over $pin $slew
  } elseif {[string match *VIOLATED* $line]} {
    fail "unparsed slew line: $line"
  }
}
with_output_to_variable text { report_check_types -max_slew -no_line_splits -digits 2 }
if {![regexp -line {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $text -> worst_pin limit worst_slew]} {
  fail "no worst slew in:\n$text"
}
puts $report [format "slew  %d pins over their limit, least margin at %s: %.2f ps against %.2f ps" \
  [dict size $over] $worst_pin $worst_slew $limit]
set listed 0
foreach {pin slew} [lsort -stride 2 -index 1 -real -decreasing $over] {
  puts $report [format "      %9.2f  %s" $slew $pin]
  if {[incr listed] == 20} break
}
append row [format "  %10d" [dict size $over]]
if {[dict size $over] > 0} {
  lappend failures "slew over the limit at [dict size $over] pins, least margin at $worst_pin ($worst_slew ps)"
}

# ============================================================================
# Coverage of the timing
# ============================================================================
# An endpoint without a clock or bound would pass unseen, so none may remain.
# An input port that drives nothing is listed too and is left out.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set reported 0
if {[string trim $text] ne ""} {
  set reported [figure $text {There are (\d+) unconstrained endpoints} "unconstrained endpoint count"]
}
set loose {}
set open_inputs {}
foreach line [lrange [split [string trim $text] \n] 1 end] {
  set name [string trim $line]
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    lappend open_inputs $name
  } else {
    lappend loose $name
  }
}
if {[llength $loose] + [llength $open_inputs] != $reported} {
  fail "unparsed list of unconstrained endpoints:\n$text"
}
set unconstrained [llength $loose]
puts $report "input ports that drive nothing [llength $open_inputs] [lrange $open_inputs 0 19]"
puts $report "unconstrained endpoints $unconstrained [lrange $loose 0 19]"
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

set unannotated [unannotated_drivers]
puts $report "unannotated drivers $unannotated"
if {$unannotated ne "none read" && $unannotated > 0} {
  lappend failures "$unannotated drivers without parasitics"
}
append row [format "  %13s  %11s" $unconstrained $unannotated]

# ============================================================================
# Worst paths
# ============================================================================
puts $report ""
foreach delay {max min} {
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2
  }
  puts $report $text
}
close $report

# ============================================================================
# Verdict
# ============================================================================
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [open $::env(TIMING_SUMMARY) a]
puts $summary "$row  $result"
foreach failure $failures {
  puts $summary "       $mode $corner: $failure"
}
close $summary

if {[llength $failures]} {
  exit 1
}
