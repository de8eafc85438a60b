# ----------------------------------------------------------------------------
# stage_check.tcl : stage slacks held to the margins after extraction
# ----------------------------------------------------------------------------

source checks/stage_margins.tcl

set checks $::env(CHECKS)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Endpoint and slack of each line; a name with a comma comes quoted
proc read_slacks {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  set channel [open $path]
  gets $channel header
  if {$header ne "endpoint,slack_ps"} {
    fail "$path: unknown header '$header'"
  }
  set slacks [dict create]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(?:"((?:[^"]|"")*)"|([^,]*)),(-?[0-9.]+)$} $line -> quoted plain slack]} {
      fail "$path: unreadable line '$line'"
    }
    set name [expr {$quoted ne "" ? [string map {\"\" \"} $quoted] : $plain}]
    dict set slacks $name $slack
  }
  close $channel
  if {[dict size $slacks] == 0} {
    fail "$path holds no endpoint"
  }
  return $slacks
}

set final [read_slacks $checks/stage_9_final.csv]

# ============================================================================
# Stages
# ============================================================================
# A margin must hold in two ways. No endpoint that kept it may miss by more
# than the tolerance after extraction. And because a final database that
# meets timing says little about a tighter one, the margin must also cover
# the slack lost after the stage by the stage's worst endpoints, as if each
# had been left at exactly the margin.
set lines [list [format "%-9s %7s %10s %10s %7s  %s" stage margin "needed" "critical" misses \
  "worst endpoint (stage / final slack)"]]
set failures 0
foreach {stage margin} [list 5_place $place_margin 6_cts $cts_margin 8_route $route_margin] {
  set slacks [read_slacks $checks/stage_$stage.csv]
  set ranked {}
  dict for {endpoint slack} $slacks {
    if {[dict exists $final $endpoint]} {
      lappend ranked [list $endpoint $slack [dict get $final $endpoint]]
    }
  }
  if {[llength $ranked] == 0} {
    fail "no endpoint of $stage is found in the final database"
  }
  set ranked [lsort -real -index 1 $ranked]

  set needed ""
  set misses {}
  foreach entry $ranked {
    lassign $entry endpoint slack after
    if {$after < -$extraction_tolerance} {
      set needed [expr {$needed eq "" ? $slack : max($needed, $slack)}]
      if {$slack >= $margin} {
        lappend misses $entry
      }
    }
  }

  set loss ""
  foreach entry [lrange $ranked 0 [expr {$critical_endpoints - 1}]] {
    lassign $entry endpoint slack after
    if {$loss eq "" || $slack - $after > [lindex $loss 0]} {
      set loss [list [expr {$slack - $after}] $entry]
    }
  }
  set critical [expr {[lindex $loss 0] - $extraction_tolerance}]

  if {[llength $misses] > 0} {
    set shown [lindex [lsort -real -index 2 $misses] 0]
  } else {
    set shown [lindex $loss 1]
  }
  lappend lines [format "%-9s %7.1f %10s %10.1f %7d  %s (%.1f / %.1f)" $stage $margin \
    [expr {$needed eq "" ? "any" : [format "> %.1f" $needed]}] $critical [llength $misses] {*}$shown]
  if {[llength $misses] > 0 || $margin < $critical} {
    incr failures
  }
  set unmatched [expr {[dict size $slacks] - [llength $ranked]}]
  if {$unmatched > 0} {
    lappend lines [format "%-9s %d endpoints of the stage are gone at the end" "" $unmatched]
  }
}

set report [open $checks/stage_margins.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts ""
if {$failures > 0} {
  puts "stage_check: FAIL, $failures stage margins do not hold"
  exit 1
}
puts "stage_check: every margin holds, with at most $extraction_tolerance ps lost after extraction"
