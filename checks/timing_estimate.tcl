# ----------------------------------------------------------------------------
# timing_estimate.tcl : netlist and estimated parasitics of a stage
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
set_thread_count $::env(THREADS)

set level $::env(LEVEL)
set build $::env(TIMING_LEVEL_BUILD)
set stage $::env(TIMING_STAGE)
set tech  $::env(TECH)
set out   $::env(TIMING_DEVELOP)

set database $build/$stage.odb
if {![file isfile $database]} {
  puts "ERROR: missing $database"
  exit 1
}

read_db $database
foreach lib [liberty_files SS] {
  read_liberty $lib
}
if {$level eq "dbe_top"} {
  read_liberty $::env(TIMING_SLICE_BUILD)/dbe_slice_ss.lib
}

set ::clock_tree_built 0
read_sdc constraints/$level.func.sdc
source $tech/layer_rc.tcl

# Placement estimates stand in for extraction on every stage before the last
estimate_parasitics -placement -spef_file $out/$level.spef
write_verilog -remove_cells [concat [read_list $tech/tap_cells.txt] [read_list $tech/fill_cells.txt]] \
  $out/$level.v
