# ----------------------------------------------------------------------------
# stage.tcl : views, constraints and checkpoints of a stage
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source tools/layout_hooks.tcl

set build  $::env(BUILD)
set tech   $::env(TECH)
set level  $::env(LEVEL)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# ============================================================================
# Views
# ============================================================================
proc read_lefs {} {
  global tech_lef cell_lefs macro_lefs level
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }

  # The top reads the slice as a hardened block
  if {$level eq "dbe_top"} {
    read_lef build/dbe_slice/dbe_slice.lef
  }
}

proc read_libraries {} {
  foreach lib [liberty_files SS] {
    read_liberty $lib
  }
  if {$::level eq "dbe_top"} {
    read_liberty build/dbe_slice/dbe_slice_ss.lib
  }
}

# ============================================================================
# Constraints
# ============================================================================
# An object that the SDC names and the design lacks is only a warning in the
# timer, so the warnings are caught and stop the stage.
proc read_constraints {sdc {tree_built 0}} {
  set ::clock_tree_built $tree_built
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set misses {}
  foreach line [split $messages \n] {
    if {[regexp {WARNING STA-[0-9]+\].*(not found|does nothing|empty)} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    fail "[llength $misses] constraints of $sdc match nothing"
  }
}

# Scan enable is a constant in both modes, and the timer leaves a constant
# net out of slew and load repair. With the case analysis held, its tree at
# the top reached 360 ps against the 320 ps limit after routing.
proc repair_design_with_scan_enable {args} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  repair_design {*}$args
  set_case_analysis 0 $port
}

# The tree of the scan enable is constant in both modes, so the routed
# repair, which times no constant net, sized one of its buffers down to a
# delay cell with five loads (447 ps of slew at sign-off on top-final-16).
# The tree is held as the repair at global routing left it.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan_en net"
  }
  set cells {}
  set nets [list [$port getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend cells [$inst getName]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $cells] == 0} {
    fail "the scan enable has no buffer tree"
  }
  return $cells
}

# Port hold is repaired with a margin of its own, because the router's
# extraction put the top's command inputs 18 ps ahead of sign-off's at FF.
# Reports read the constraints again without it.
proc tighten_port_hold {} {
  if {[info exists ::port_hold_margin]} {
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::port_hold_margin}] \
      [get_ports $::port_hold_ports]
  }
}

proc sdc_file {mode} {
  set name SDC_[string toupper $mode]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return constraints/$::level.$mode.sdc
}

# ============================================================================
# Checkpoints
# ============================================================================
proc open_stage {previous} {
  read_db $::build/$previous.odb
  read_libraries
  read_constraints [sdc_file func]
  source $::tech/layer_rc.tcl
}

# From the clock tree on, setup is timed at SS and hold at FF in one session.
# Port budgets then count from the tree's mean arrival, so the SDC is read
# again once the tree exists.
proc read_corner_libraries {} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [liberty_files [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
    if {$::level eq "dbe_top"} {
      read_liberty -corner $corner build/dbe_slice/dbe_slice_$corner.lib
    }
  }
}

proc open_tree_stage {previous} {
  read_db $::build/$previous.odb
  read_corner_libraries
  read_constraints [sdc_file func] 1
  set_propagated_clock [all_clocks]
  source $::tech/layer_rc.tcl
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# ============================================================================
# Supply connections
# ============================================================================
# Every supply pin of every instance must sit on VDD or VSS.
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect

  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose > 0} {
    fail "$loose supply pins are unconnected"
  }
}

# ============================================================================
# Stage reports
# ============================================================================
# Setup at SS and hold at FF, with the worst paths and limit violations
proc report_stage {name} {
  set path $::build/$name.timing.rpt
  set report [open $path w]
  puts $report [format "setup wns %.1f ps" [expr {min(0.0, [sta::worst_slack -max])}]]
  puts $report [format "setup tns %.1f ps" [sta::total_negative_slack -max]]
  puts $report [format "setup worst %.1f ps" [sta::worst_slack -max]]
  puts $report [format "hold worst %.1f ps" [sta::worst_slack -min]]
  puts $report [format "hold tns %.1f ps" [sta::total_negative_slack -min]]
  close $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_clock_skew -digits 1 >> $path
}
