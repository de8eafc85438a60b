# ----------------------------------------------------------------------------
# congestion.tcl : trial global route of a placed stage
# ----------------------------------------------------------------------------

set build $::env(BUILD)
set stage $::env(STAGE)

read_db $build/$stage.odb
source $::env(TECH)/routing_[expr {$::env(LEVEL) eq "dbe_top" ? "top" : "partition"}].tcl
if {[file exists flow/$::env(LEVEL)/routing.tcl]} {
  source flow/$::env(LEVEL)/settings.tcl
  source flow/$::env(LEVEL)/routing.tcl
}

# The route runs on a copy and leaves the placement as it is
utl::teeStringBegin
set clean [check_routability -allow_congestion -report_file $build/$stage.congestion.rpt]
set verdict [utl::teeStringEnd]

set summary [open $build/$stage.congestion.txt w]
puts $summary [string trim $verdict]
close $summary
