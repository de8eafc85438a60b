# ----------------------------------------------------------------------------
# 5_place.tcl : slice placement and scan stitching by location
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/dbe_slice/settings.tcl

open_stage 4_scan

set block [ord::get_db_block]

set_dont_use [concat [read_list $tech/dont_use.txt] $other_flops]
source $tech/routing_partition.tcl

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -routability_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================
# Chains are cut per clock domain into vertical strips of equal flop count,
# west to east in the order of the scan ports. Each chain runs south along
# the west half of its strip and back north along the east half, so that it
# starts and ends near its own pins on the north edge.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return "cell:[$inst getName]"
    }
    set net [$next getNet]
  }
  return "unknown"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

set chains 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr chains
  }
}
set package [open $::env(PACKAGE)]
regexp {SLICE_SCAN_CHAINS\s*=\s*([0-9]+)} [read $package] -> declared
close $package
if {$chains != $declared} {
  fail "the slice has $chains scan inputs, the package declares $declared chains"
}

set flops 0
dict for {domain members} $domains {
  incr flops [llength $members]
}
if {$flops > $chains * $chain_limit} {
  fail "$flops scan flops exceed $chains chains of $chain_limit"
}

# Chains for each domain in proportion to its flops
set plan {}
set first 0
set left_chains $chains
set left_flops $flops
foreach domain [lsort [dict keys $domains]] {
  set members [dict get $domains $domain]
  set share [expr {max(1, int(ceil(double([llength $members]) / $chain_limit)))}]
  set share [expr {max($share, int(round(double([llength $members]) * $left_chains / $left_flops)))}]
  if {$share > $left_chains} {
    fail "no scan chain is left for domain $domain"
  }
  lappend plan $domain $first $share
  incr first $share
  incr left_chains -$share
  incr left_flops -[llength $members]
}

set report [open $build/5_place.chains w]
puts $report [format "%-6s %-12s %6s  %s" chain domain flops "first / last"]
foreach {domain first share} $plan {
  set members [lsort -integer -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} [dict get $domains $domain]]
  set count [llength $members]
  for {set strip 0} {$strip < $share} {incr strip} {
    set chain [expr {$first + $strip}]
    set lo [expr {$strip * $count / $share}]
    set hi [expr {($strip + 1) * $count / $share - 1}]
    set strip_flops [lrange $members $lo $hi]
    set half [expr {[llength $strip_flops] / 2}]
    set down [lsort -integer -decreasing -command {apply {{a b} {
      expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} [lrange $strip_flops 0 [expr {$half - 1}]]]
    set up [lsort -integer -command {apply {{a b} {
      expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} [lrange $strip_flops $half end]]
    set order [concat $down $up]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The scan output leaves its tie cell for the last flop of the chain
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous
    puts $report [format "%-6d %-12s %6d  %s / %s" $chain $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report

# ============================================================================
# Repair and detailed placement
# ============================================================================
# The scan enable reaches every flop and gets its buffer tree here.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ============================================================================
# Timing
# ============================================================================
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_report [utl::teeStringEnd]
if {[regexp -nocase {warning} $setup_report]} {
  fail "check_setup found unconstrained or unclocked endpoints"
}

set timing $build/5_place.timing.rpt
set report [open $timing w]
puts $report [format "wns %.1f ps" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $report [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "worst slack %.1f ps" [sta::worst_slack -max]]
close $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# ============================================================================
# Cell counts
# ============================================================================
source $tech/vt.tcl
set counts [dict create logic 0 flops 0 buffers 0 macros 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    dict incr counts physical
  } elseif {[$master isSequential]} {
    dict incr counts flops
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}
set census [vt_census]
set stat [open $build/5_place.stat w]
foreach kind {logic flops buffers macros physical} {
  puts $stat [format "%-24s %10d" $kind [dict get $counts $kind]]
}
puts $stat [format "%-24s %10d" instances [tcl::mathop::+ {*}[dict values $counts]]]
puts $stat [format "%-24s %10.3f" share_slvt [dict get $census slvt_share]]
close $stat

# ============================================================================
# Checkpoint
# ============================================================================
connect_supplies
save_stage 5_place
write_verilog -remove_cells [read_list $tech/tap_cells.txt] $build/5_place.v
