# ----------------------------------------------------------------------------
# abstract.tcl : slice LEF and one corner's timing view
# ----------------------------------------------------------------------------

source flow/common/stage.tcl

set corner $::env(CORNER)

read_db $build/9_final.odb
foreach lib [liberty_files [string toupper $corner]] {
  read_liberty $lib
}

# The driving cells of the ports stay out of the view. They would count the
# port's driver into every arc, which the top adds again on its side.
set sdc [open [sdc_file func]]
set lines {}
foreach line [split [read $sdc] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend lines $line
  }
}
close $sdc
set stripped $build/abstract_$corner.sdc
set copy [open $stripped w]
puts $copy [join $lines \n]
close $copy

read_constraints $stripped 1
set_propagated_clock [all_clocks]
read_spef $build/9_final.spef

write_timing_model -library_name dbe_slice_$corner $build/dbe_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/dbe_slice.lef
}
