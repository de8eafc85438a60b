# ----------------------------------------------------------------------------
# rc_extract.tcl : OpenRCX extraction and wire table of a routed level
# ----------------------------------------------------------------------------

source checks/layout_views.tcl

set routed $::env(RC_ROUTED_DEF)
set rules  $platform_dir/rcx_patterns.rules
require $rules
read_layout $routed

# ============================================================================
# Extraction
# ============================================================================
# The rules hold no via resistance, and OpenRCX reads a cut layer's
# resistance from the database as ohms. The kit's values, which the first
# estimate holds in kohm for the timer, are set on the cut layers directly,
# because set_layer_rc would store its kohm figures unconverted.
set estimate $tech/layer_rc.tcl
require $estimate
set channel [open $estimate]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kohm}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $checks/rc_extracted.spef

# The correlation compares this stamp with its own database
set stamp [open $checks/rc_extracted.source w]
puts $stamp [list $routed [file size $routed] [file mtime $routed]]
close $stamp

# ============================================================================
# Wire table
# ============================================================================
# Length on each routing layer and cuts on each via layer, for every routed
# signal and clock net, beside its extracted resistance and capacitance.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set layers {}
set cuts   {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  } elseif {[$layer getType] eq "CUT"} {
    lappend cuts [$layer getName]
  }
}

proc value_of {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

set decoder [odb::dbWireDecoder]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set length [dict create]
  set count  [dict create]
  $decoder begin [$net getWire]
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr length [[$decoder getLayer] getName] $step
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set cut ""
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          set cut [$layer getName]
        }
      }
      if {$cut ne ""} {
        dict incr count $cut
      }
    }
  }
  set row [list [$net getName] [$net getSigType] \
    [format %.6g [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]] \
    [format %.6g [$net getTotalResistance]]]
  foreach layer $layers {
    lappend row [format %.4f [expr {[value_of $length $layer] / double($dbu)}]]
  }
  foreach cut $cuts {
    lappend row [value_of $count $cut]
  }
  lappend rows $row
}

write_table $checks/rc_nets.csv [concat {net use c_ff r_ohm} $layers $cuts] $rows
puts "rc_extract: [llength $rows] nets of $routed, SPEF and wire table in $checks"
