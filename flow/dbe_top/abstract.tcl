# ----------------------------------------------------------------------------
# abstract.tcl : engine LEF and one corner's timing view
# ----------------------------------------------------------------------------

source flow/common/stage.tcl

set corner $::env(CORNER)

read_db $build/9_final.odb
foreach lib [liberty_files [string toupper $corner]] {
  read_liberty $lib
}
read_liberty build/dbe_slice/dbe_slice_$corner.lib

# Port drivers stay out of the view, as for the slice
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

# The port budgets are measured on the tree as the SDC is read
read_spef $build/9_final.spef
read_constraints $stripped 1
set_propagated_clock [all_clocks]

write_timing_model -library_name dbe_top_$corner $build/dbe_top_$corner.lib
if {$corner ne "ss"} {
  exit
}

# ============================================================================
# Supply pins
# ============================================================================
# The grid leaves the supplies pins only where its straps and rails meet the
# die edge, and write_abstract_lef then blocks M8 and M9 whole, so the chip
# could not reach the straps. In this session only, the M8 and M9 straps
# become the supply pins and their wires and the V7 and V8 cuts are removed,
# which leaves M1 to M7 blocked and M8 and M9 to the pins.
set block [ord::get_db_block]
set pin_layers {M8 M9}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    fail "$name has [llength $bterms] block terminals"
  }
  set bterm [lindex $bterms 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getTopLayer] getName] in $pin_layers} {
          odb::dbSBox_destroy $wire
        }
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] ni $pin_layers} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
      odb::dbSBox_destroy $wire
      incr straps
    }
  }
  if {$straps == 0} {
    fail "$name has no straps on $pin_layers"
  }
  puts "$name: $straps straps on $pin_layers made pins"
}

write_abstract_lef -bloat_occupied_layers $build/dbe_top.lef
