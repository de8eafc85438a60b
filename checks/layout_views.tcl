# ----------------------------------------------------------------------------
# layout_views.tcl : views and timing set-up for the layout checks
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set level  $::env(LEVEL)
set build  $::env(BUILD)
set tech   $::env(TECH)
set checks $::env(CHECKS)
file mkdir $checks

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc require {args} {
  foreach path $args {
    if {![file exists $path]} {
      fail "missing $path"
    }
  }
}

if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}

# ============================================================================
# Layout
# ============================================================================
# A second call drops the design read before and keeps the LEFs
proc read_layout {def} {
  global tech_lef cell_lefs macro_lefs level
  set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
  if {$level eq "dbe_top"} {
    lappend lefs build/dbe_slice/dbe_slice.lef
  }
  require {*}$lefs $def
  if {[ord::get_db_tech] eq "NULL"} {
    foreach lef $lefs {
      read_lef $lef
    }
  } else {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $def
}

# ============================================================================
# Timing
# ============================================================================
# Setup is the only concern of these checks, so the slow corner is read alone.
proc read_libraries {} {
  set libs [liberty_files SS]
  if {$::level eq "dbe_top"} {
    lappend libs build/dbe_slice/dbe_slice_ss.lib
  }
  require {*}$libs
  foreach lib $libs {
    read_liberty $lib
  }
}

# The port budgets count from the tree's mean arrival once the tree exists.
# An object that the SDC names and the design lacks is only a warning in the
# timer, so those warnings stop the check.
proc read_constraints {tree_built} {
  set sdc $::env(SDC_FUNC)
  require $sdc
  set ::clock_tree_built $tree_built
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages \n] {
    if {[regexp {WARNING STA-[0-9]+\].*(not found|does nothing|empty)} $line]} {
      fail "$sdc: $line"
    }
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc read_rc {path} {
  require $path
  source $path
}

# ============================================================================
# Results
# ============================================================================
# Names with a comma or a quote are quoted as CSV wants
proc write_table {path header rows} {
  set channel [open $path w]
  foreach row [concat [list $header] $rows] {
    set fields {}
    foreach field $row {
      if {[regexp {[,"]} $field]} {
        set field "\"[string map {\" \"\"} $field]\""
      }
      lappend fields $field
    }
    puts $channel [join $fields ,]
  }
  close $channel
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  set position [expr {$fraction * ($count - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, $count - 1)}]
  set weight [expr {$position - $low}]
  return [expr {(1.0 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}]
}
