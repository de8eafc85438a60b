# ----------------------------------------------------------------------------
# rc_correlate.tcl : placement estimate against extraction, worst paths
# ----------------------------------------------------------------------------

source checks/layout_views.tcl

set routed $::env(RC_ROUTED_DEF)
set spef   $::env(EXTRACTED_SPEF)
set fit    $::env(RC_FIT)
set stamp  [file rootname $spef].source
require $routed $spef $fit $stamp

set channel [open $stamp]
set source [string trim [read $channel]]
close $channel
if {$source ne [list $routed [file size $routed] [file mtime $routed]]} {
  fail "$spef was extracted from [lindex $source 0] as it was then, not from $routed now"
}

set path_count   1000
set median_limit 0.05
set tail_limit   0.12

read_layout $routed
read_libraries
read_constraints 1

proc object_of {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] > 0} {
    return $pins
  }
  return [get_ports $name]
}

# A path's delay runs from the launching clock pin, or from the input port,
# to the endpoint. Path ends go stale at the next timing query, so every
# figure is copied out of them first.
proc path_figures {ends} {
  set found {}
  foreach end $ends {
    set path  [$end path]
    set start [$path start_path]
    set pins  [$path pins]
    set next  [lindex $pins [expr {[lsearch -exact $pins [$start pin]] + 1}]]
    set clocked [expr {$next ne "" && [sta::is_clock $next]}]
    set from [expr {$clocked ? $next : [$start pin]}]
    lappend found [list [get_full_name $from] [get_full_name [$end pin]] $clocked \
      [expr {[$end data_arrival_time] * 1e12}] [expr {[$start arrival] * 1e12}] [$end slack]]
  }
  return $found
}

# Every register of the design launches on the rising clock edge
proc path_delay {figures} {
  lassign $figures from to clocked arrival start
  if {$clocked} {
    set start [get_property [get_pins $from] arrival_max_rise]
  }
  return [expr {$arrival - $start}]
}

# ============================================================================
# Placement estimate
# ============================================================================
read_rc $fit
estimate_parasitics -placement

set ends [find_timing_paths -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [path_figures $ends] 0 [expr {$path_count - 1}]]
if {[llength $paths] == 0} {
  fail "no constrained path in $routed"
}
set estimated [lmap figures $paths {path_delay $figures}]

# ============================================================================
# Extraction
# ============================================================================
read_spef $spef

set rows {}
set errors {}
set signed {}
foreach figures $paths estimate $estimated {
  lassign $figures from to
  # A pair timed in two path groups keeps the worse of its two paths
  set ends [find_timing_paths -from [object_of $from] -to [object_of $to] -path_delay max]
  if {[llength $ends] == 0} {
    fail "no extracted path from $from to $to"
  }
  set extracted [path_delay [lindex [lsort -real -index 5 [path_figures $ends]] 0]]
  if {$extracted <= 0.0} {
    fail "extracted delay $extracted ps from $from to $to"
  }
  set error [expr {($estimate - $extracted) / $extracted}]
  lappend errors [expr {abs($error)}]
  lappend signed $error
  lappend rows [list "$from -> $to" [format %.2f $estimate] [format %.2f $extracted] [format %.4f $error]]
}
write_table $checks/rc_paths.csv {path estimated_ps extracted_ps error} $rows

# ============================================================================
# Verdict
# ============================================================================
set median [percentile $errors 0.50]
set tail   [percentile $errors 0.95]
set bias   [expr {[tcl::mathop::+ {*}$signed] / [llength $signed]}]
set lines [list \
  [format "%-24s %s" database $routed] \
  [format "%-24s %s" extraction $spef] \
  [format "%-24s %s" "layer RC" $fit] \
  [format "%-24s %d" paths [llength $rows]] \
  [format "%-24s %6.2f%%  limit %.0f%%" "median error" [expr {100 * $median}] [expr {100 * $median_limit}]] \
  [format "%-24s %6.2f%%  limit %.0f%%" "95th percentile error" [expr {100 * $tail}] [expr {100 * $tail_limit}]] \
  [format "%-24s %+6.2f%%" "mean signed error" [expr {100 * $bias}]] \
  [format "%-24s %6.2f%%" "largest error" [expr {100 * [percentile $errors 1.0]}]]]
set report [open $checks/rc_correlation.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[llength $rows] < $path_count} {
  puts "rc_correlate: FAIL, only [llength $rows] constrained paths"
  exit 1
}
if {$median > $median_limit || $tail > $tail_limit} {
  puts "rc_correlate: FAIL, the estimate misses the extraction"
  exit 1
}
puts "rc_correlate: pass"
