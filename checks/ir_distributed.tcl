# ----------------------------------------------------------------------------
# ir_distributed.tcl : top grid drop with slice load spread
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/dbe_top/settings.tcl

set_thread_count $::env(THREADS)
set checks $::env(CHECKS)
set net_name $::env(IR_NET)

# ============================================================================
# Slice abstract with its supply pins cut
# ============================================================================
# The solver gives an instance's current to one node on each of its supply
# pin shapes. A slice strap is one shape across the whole slice, so its
# share would enter the top's grid at the strap's middle only. Each strap is
# cut into pieces of one top M7 pitch, which spreads the slice's current
# evenly along its straps as its cells draw it.
set piece [expr {$::env(IR_PIECE) eq "" ? 0.0 : double($::env(IR_PIECE))}]
set in [open $::env(SLICE_LEF)]
set out [open $checks/dbe_slice_pieces.lef w]
set pin ""
set pieces 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
  if {$piece > 0.0 && $pin in {VDD VSS}
      && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x1 - $x0 > 2.0 * $piece} {
    for {set x $x0} {$x < $x1 - 1e-6} {set x [expr {$x + $piece}]} {
      set end [expr {min($x + $piece - 0.1, $x1)}]
      puts $out [format "%sRECT %.3f %s %.3f %s ;" $indent $x $y0 $end $y1]
      incr pieces
    }
    continue
  }
  puts $out $line
}
close $in
close $out
puts "supply pin pieces $pieces"

# ============================================================================
# Layout
# ============================================================================
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $checks/dbe_slice_pieces.lef
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ============================================================================
# Layer resistance
# ============================================================================
# The kit's wire table in ohm per um, times each layer's width. M8 and M9
# are not in the table and take M7's value per square.
set kohm_per_um {M1 7.04175e-02 M2 4.62311e-02 M3 3.63251e-02 M4 2.03083e-02
                 M5 1.93005e-02 M6 1.18619e-02 M7 1.25311e-02}
set dbu [$tech getDbUnitsPerMicron]
set scale $::env(RES_SCALE)
dict for {layer value} $kohm_per_um {
  set tech_layer [$tech findLayer $layer]
  $tech_layer setResistance [expr {$scale * $value * 1000.0 * [$tech_layer getWidth] / $dbu}]
}
set m7_square [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7_square
}
foreach {via ohm} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance [expr {$scale * $ohm}]
}

# ============================================================================
# Instance power
# ============================================================================
# Each slice takes the power of its own sign-off run. The top's cells take
# the activity of the workload's full-load window at the typical corner, as
# in the idle power check, with no clock created.
foreach lib [liberty_files TT] {
  read_liberty $lib
}
read_liberty build/dbe_slice/dbe_slice_tt.lib
read_spef [file rootname $::env(FINAL_DEF)].spef
set_input_transition $clock_max_slew [get_ports -quiet {clk_core apb_pclk}]
read_saif -scope dbe_tb/dut $::env(POWER_SAIF)

set slice_mw [expr {$::env(SLICE_MW) * $::env(SLICE_SCALE)}]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbe_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
    incr slices
  }
}
if {$slices != 8} {
  puts "ERROR $slices slices in $::env(FINAL_DEF)"
  exit 1
}
puts [format "power: %d slices at %.3f mW, top cells from %s" $slices $slice_mw $::env(POWER_SAIF)]

# ============================================================================
# Bump feed points
# ============================================================================
set volts [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) : 0.0}]
set in [open signoff/dbe_top.power.toml]
set text [read $in]
close $in
set start [string first "sources.$net_name =" $text]
set end [string first "\n\]" $text $start]
if {$start < 0 || $end < 0} {
  puts "ERROR no sources for $net_name in signoff/dbe_top.power.toml"
  exit 1
}
set list [string range $text $start $end]
set vsrc [open $checks/ir_$net_name.vsrc w]
set points 0
foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
  puts $vsrc "$x, $y, $m9_width, $volts"
  incr points
}
close $vsrc
puts "feed points $points"

# ============================================================================
# Drop
# ============================================================================
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $net_name -vsrc $checks/ir_$net_name.vsrc \
  -voltage_file $checks/ir_$net_name.voltage.csv
