# ----------------------------------------------------------------------------
# timing_clock_tree.tcl : clk_core insertion, skew and slew across levels
# ----------------------------------------------------------------------------

source checks/timing_session.tcl

set clock        clk_core
set insertion_ps $::env(CLOCK_INSERTION_PS)
set skew_ps      $::env(CLOCK_SKEW_PS)
set trunk_ps     $::env(CLOCK_TRUNK_PS)
set latest_ps    $::env(CLOCK_LATEST_PS)

set report [open $out.rpt w]
puts $report [session_header "Clock tree"]
puts $report ""

# ============================================================================
# Sinks
# ============================================================================
# Registers give one clock pin each, and the SRAMs add every clock pin of
# their own (a register file has a read and a write clock).
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
foreach master $macro_masters {
  foreach macro [get_cells -hier -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# Early and late arrival of a rise at the pin from the rising edge of the clock
proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc clocked {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  return [regexp {\(\S+ \^\) r -?[0-9.]+:} $text]
}

# Times count from the late arrival at the clock port
set origin [lindex [rise_arrival [get_ports $clock] $clock] 1]
if {$origin eq ""} {
  fail "no $clock arrival at its port"
}

set arrivals {}
set other_clocks 0
set unclocked {}
dict for {name pin} $sinks {
  set times [rise_arrival $pin $clock]
  if {[llength $times]} {
    dict set arrivals $name [expr {[lindex $times 1] - $origin}]
  } elseif {[clocked $pin]} {
    incr other_clocks
  } else {
    lappend unclocked $name
  }
}
if {[dict size $arrivals] == 0} {
  fail "no $clock arrival at any register"
}

# ============================================================================
# Insertion and skew
# ============================================================================
proc extremes {times} {
  set ranked [lsort -stride 2 -index 1 -real $times]
  return [list {*}[lrange $ranked 0 1] {*}[lrange $ranked end-1 end]]
}

lassign [extremes $arrivals] earliest_pin earliest latest_pin latest
set skew [expr {$latest - $earliest}]

set slice_names [lmap slice $slices { get_full_name $slice }]
set top_times {}
set slice_count 0
dict for {name time} $arrivals {
  if {[lindex [split $name /] 0] in $slice_names} {
    incr slice_count
  } else {
    dict set top_times $name $time
  }
}

puts $report [format "%-34s %8d" "$clock sinks in the top" [dict size $top_times]]
puts $report [format "%-34s %8d" "$clock sinks in the slices" $slice_count]
puts $report [format "%-34s %8d" "sinks of other clocks" $other_clocks]
puts $report [format "%-34s %8d" "sinks without a clock" [llength $unclocked]]
foreach name [lrange $unclocked 0 9] {
  puts $report "    $name"
}
puts $report [format "%-34s %8.1f ps" "arrival at the $clock port" $origin]
puts $report [format "%-34s %8.1f ps  %s" "insertion, latest sink" $latest $latest_pin]
puts $report [format "%-34s %8.1f ps  %s" "earliest sink" $earliest $earliest_pin]
puts $report [format "%-34s %8.1f ps" "skew" $skew]
if {[dict size $top_times]} {
  lassign [extremes $top_times] pin top_earliest pin top_latest
  puts $report [format "%-34s %8.1f to %.1f ps" "top registers" $top_earliest $top_latest]
}
puts $report ""

# ============================================================================
# Trunk to each slice
# ============================================================================
# The trunk ends at the first cells behind the slice's clock pin, so it also
# holds the short wire from that pin into the slice.
puts $report "slice      trunk (ps)  earliest (ps)  latest (ps)"
set trunks {}
foreach slice $slices {
  set name [get_full_name $slice]
  set trunk ""
  foreach pin [get_pins -of_objects [get_nets $name/$clock]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set times [rise_arrival $pin $clock]
    if {![llength $times]} {
      fail "no $clock arrival at $name's clock entry [get_full_name $pin]"
    }
    set time [expr {[lindex $times 1] - $origin}]
    set trunk [expr {$trunk eq "" ? $time : max($trunk, $time)}]
  }
  if {$trunk eq ""} {
    fail "$name/$clock drives no cell"
  }
  dict set trunks $name $trunk

  set inside {}
  dict for {pin time} $arrivals {
    if {[string match $name/* $pin]} {
      dict set inside $pin $time
    }
  }
  lassign [extremes $inside] pin slice_earliest pin slice_latest
  puts $report [format "%-9s %10.1f %14.1f %12.1f" $name $trunk $slice_earliest $slice_latest]
}
puts $report ""

# ============================================================================
# Slew on the clock networks
# ============================================================================
# Every pin from each clock port down to the sinks, through buffers,
# inverters and gates, and into the slices through their clock pins
proc tree_pins {port sinks} {
  set seen {}
  set pins {}
  set queue [list [get_nets [get_full_name $port]]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin is_hierarchical]} {
        lappend queue [get_nets $name]
        continue
      }
      lappend pins $pin
      if {[dict exists $sinks $name]} continue

      # A clock into a register or SRAM other than at its clock pin is data
      set cell [get_cells -of_objects $pin]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set register 0
      foreach other [get_pins -of_objects $cell] {
        if {[dict exists $sinks [get_full_name $other]]} {
          set register 1
        }
      }
      if {$register} continue
      foreach output $outputs {
        lappend pins $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend queue $next
        }
      }
    }
  }
  return $pins
}

set worst_sink 0.0
set worst_pins {top "" slices ""}
set worst_slews {top 0.0 slices 0.0}
dict for {name pin} $sinks {
  set slew [get_property $pin slew_max]
  set level [expr {[lindex [split $name /] 0] in $slice_names ? "slices" : "top"}]
  if {$slew > [dict get $worst_slews $level]} {
    dict set worst_slews $level $slew
    dict set worst_pins $level $name
  }
  set worst_sink [expr {max($worst_sink, $slew)}]
}

set worst_tree 0.0
set worst_tree_pin ""
set tree_count 0
foreach each [all_clocks] {
  foreach port [get_property $each sources] {
    foreach pin [tree_pins $port $sinks] {
      incr tree_count
      set slew [get_property $pin slew_max]
      if {$slew > $worst_tree} {
        set worst_tree $slew
        set worst_tree_pin [get_full_name $pin]
      }
    }
  }
}

# The constraints may bound the slew on clock paths, and every tree pin is
# then held to the tightest bound.
set slew_limit ""
foreach line [split [read_text $sdc] \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  set value ""
  foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {![string match -* $word]} {
      set value $word
      break
    }
  }
  if {![string is double -strict $value]} {
    fail "unparsed clock slew limit in $sdc: $line"
  }
  if {$slew_limit eq "" || $value < $slew_limit} {
    set slew_limit $value
  }
}

foreach level {top slices} {
  puts $report [format "%-34s %8.1f ps  %s" "worst clock-pin slew, $level" \
    [dict get $worst_slews $level] [dict get $worst_pins $level]]
}
puts $report [format "%-34s %8.1f ps  %s" "worst slew of $tree_count tree pins" $worst_tree $worst_tree_pin]
puts $report [format "%-34s %8s" "clock-path slew limit of the SDC" [expr {$slew_limit eq "" ? "none" : "$slew_limit ps"}]]

set unannotated [unannotated_drivers]
puts $report [format "%-34s %8s" "unannotated drivers" $unannotated]

# ============================================================================
# Verdict
# ============================================================================
set failures {}
if {$latest > $insertion_ps} {
  lappend failures [format "insertion %.1f ps over %s ps at %s" $latest $insertion_ps $latest_pin]
}
if {$skew > $skew_ps} {
  lappend failures [format "skew %.1f ps over %s ps" $skew $skew_ps]
}
if {$corner eq "SS"} {
  dict for {name trunk} $trunks {
    if {$trunk > $trunk_ps} {
      lappend failures [format "trunk to %s %.1f ps over %s ps" $name $trunk $trunk_ps]
    }
  }
  if {$latest > $latest_ps} {
    lappend failures [format "latest sink %.1f ps over %s ps" $latest $latest_ps]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks without a clock"
}
if {$slew_limit ne "" && $worst_tree > $slew_limit} {
  lappend failures [format "clock slew %.1f ps over %s ps at %s" $worst_tree $slew_limit $worst_tree_pin]
}
if {$unannotated ne "none read" && $unannotated > 0} {
  lappend failures "$unannotated drivers without parasitics"
}
close $report

set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [open $::env(TIMING_SUMMARY) a]
puts $summary [format "%-6s %-6s  %9.1f  %6.1f  %7.1f  %8.1f  %8.1f  %9.1f  %s" $mode $corner \
  $latest $skew [tcl::mathfunc::max {*}[dict values $trunks]] $earliest $worst_sink $worst_tree $result]
foreach failure $failures {
  puts $summary "       $mode $corner: $failure"
}
close $summary

if {[llength $failures]} {
  exit 1
}
