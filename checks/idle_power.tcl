# ----------------------------------------------------------------------------
# idle_power.tcl : cell power of one database per activity file
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl

set_thread_count $::env(THREADS)
read_db $::env(POWER_DB)
foreach lib [liberty_files TT] {
  read_liberty $lib
}

# ============================================================================
# Clocks
# ============================================================================
# No clock is created. The timer gives every pin that a clock reaches the
# clock's own rate and ignores the activity file there, which would hide
# every closed gate. The clock ports take the transition of the planned tree.
set_input_transition $clock_max_slew [get_ports -quiet {clk_core apb_pclk}]

# ============================================================================
# Wires
# ============================================================================
# Before the tree is built, one clock net runs from the port to every flop,
# and its estimate would give the clock pins a transition of tens of ns. The
# placed database is therefore taken with pin loads only.
set stage [file rootname [file tail $::env(POWER_DB)]]
if {$stage ne "5_place"} {
  read_spef [file rootname $::env(POWER_DB)].spef
}

# ============================================================================
# Clock network
# ============================================================================
# Clock buffers, inverters and gates reached from the clock ports
set clock_masters [concat [read_list $::env(TECH)/clock_buffers.txt] \
                          [read_list $::env(TECH)/clock_inverters.txt] \
                          [read_list $::env(TECH)/clock_gates.txt]]
set block [ord::get_db_block]
set clock_cells {}
set nets {}
foreach name {clk_core apb_pclk} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $clock_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    lappend clock_cells [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "CLOCK CELLS [llength $clock_cells]"

# ============================================================================
# Power per activity file
# ============================================================================
foreach {saif scope report} $::env(POWER_RUNS) {
  read_saif -scope $scope $saif
  report_activity_annotation > $report.annotation
  report_power -digits 4 -format json > $report
  if {[llength $clock_cells] > 0} {
    report_power -instances [get_cells $clock_cells] -digits 4 -format json > $report.clock
  }
}
