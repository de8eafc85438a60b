# ----------------------------------------------------------------------------
# trunk.tcl : built clk_core spine, root gates and slice branches
# ----------------------------------------------------------------------------

# The spine runs from the port down the middle column channel to the channel
# between the rows, where the eight root gates stand on the axis. Each gate
# drives a branch of equal stages and equal wire along that channel to its
# slice's clock pin. The top's registers hang on four taps, each behind a
# buffer of its own, and the tree builder builds only below the taps. Every
# cell from the port to the taps and the slice pins is placed here, fixed
# and kept from repair.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Geometry
# ============================================================================
proc slice_box {index} {
  set box [[[ord::get_db_block] findInst u_slice$index] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die_top     [um [[$block getDieArea] yMax]]
set strip_x1    [expr {[lindex [slice_box 0] 0] - $row_halo}]
set axis        [expr {([lindex [slice_box 1] 2] + [lindex [slice_box 2] 0]) / 2.0}]
set channel_y0  [lindex [slice_box 4] 3]
set channel_y1  [lindex [slice_box 0] 1]
set channel_mid [expr {($channel_y0 + $channel_y1) / 2.0}]

set clock_port [$block findBTerm clk_core]
set port_net   [$clock_port getNet]
set port_x     [um [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]]
if {abs($port_x - $axis) > $pin_window} {
  fail [format "clk_core at x %.3f um is off the axis at %.3f um" $port_x $axis]
}

set slice_pins {}
set farthest 0.0
for {set index 0} {$index < 8} {incr index} {
  lassign [[[$block findInst u_slice$index] findITerm clk_core] getAvgXY] found x y
  dict set slice_pins $index [list [um $x] [um $y]]
  set farthest [expr {max($farthest, abs([um $x] - $axis))}]
}

# ============================================================================
# Cells
# ============================================================================
set trunk_cells {}
set trunk_nets  {}

proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $name
  return $net
}

# A buffer at its planned place, driven by one net and driving another
proc trunk_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $name
  return $inst
}

# A run of buffers along a path of straight segments, in even hops of at
# most one hop length, or 5% more; the last drives the given net. Returns
# the place and output net of each buffer.
proc trunk_run {name master points input output} {
  set buffers {}
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set hops [expr {int(ceil($length / $::trunk_hop / 1.05))}]
  for {set hop 0} {$hop <= $hops} {incr hop} {
    set left [expr {$hop * $length / $hops}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $segment + 1e-6} {
        break
      }
      set left [expr {$left - $segment}]
    }
    set share [expr {$segment > 0.0 ? $left / $segment : 0.0}]
    set net [expr {$hop == $hops ? $output : [trunk_net ${name}_$hop]}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    trunk_buffer ${name}_$hop $master $x $y $input $net
    lappend buffers [list $x $y $net]
    set input $net
  }
  return $buffers
}

# A line of delay buffers side by side from the given place eastward;
# returns the net that the last drives
proc delay_line {name cells x y input} {
  set stage 0
  foreach master $cells {
    set output [trunk_net ${name}_$stage]
    trunk_buffer ${name}_$stage $master [expr {$x + 2.0 * $stage}] $y $input $output
    set input $output
    incr stage
  }
  return $input
}

# ============================================================================
# Spine
# ============================================================================
# The root stands just inside the north edge under the port, and the foot
# in the channel between the rows.
set root_y   [expr {$die_top - 2.0}]
set foot_net [trunk_net clk_core_foot]
trunk_run clk_core_spine $trunk_spine_buffer [list $axis $root_y $axis $channel_mid] $port_net $foot_net
set root_net [$block findNet clk_core_spine_0]

# ============================================================================
# Taps of the top's registers
# ============================================================================
# The west strip hangs on a built branch that leaves the root, runs west
# along the north band and down the strip to its middle. The strip's
# registers lie farthest from the port, and their latency sets the whole
# tree's. The other taps are nearer their registers, and fixed delays in
# front of them bring their trees to the strip's.
set strip_tap [odb::dbNet_create $block clk_core_tap_strip]
set strip_x   [expr {$strip_x1 / 2.0}]
set strip_y   [expr {$die_top / 2.0}]
set strip_run [trunk_run clk_core_strip $trunk_spine_buffer \
  [list [expr {$axis - 6.0}] $root_y $strip_x $root_y $strip_x $strip_y] $root_net $strip_tap]

# The north band and the column channels above the channel between the rows
# hang on a tap that leaves the strip's branch half way to the strip.
set north_x    [expr {($axis + $strip_x) / 2.0}]
set north_from [lindex [lsort -real -index 0 [lmap buffer $strip_run {
  list [expr {abs([lindex $buffer 0] - $north_x)}] [lindex $buffer 2]
}]] 0 1]
set north_tap  [odb::dbNet_create $block clk_core_tap_north]
set input      [delay_line clk_core_north_delay $trunk_north_delay [expr {$north_x + 4.0}] [expr {$root_y - 2.0}] $north_from]
trunk_buffer clk_core_tap_north $trunk_tap_buffer $north_x [expr {$root_y - 2.0}] $input $north_tap

# The south band and the column channels below the channel between the rows
# hang on a built branch that leaves the foot and runs down the middle
# column channel into the south band.
set south_tap [odb::dbNet_create $block clk_core_tap_south]
set south_y   [expr {([lindex [slice_box 4] 1] - $row_halo) / 2.0}]
set input     [delay_line clk_core_south_delay $trunk_south_delay [expr {$axis + 4.0}] [expr {$channel_mid - 2.0}] $foot_net]
trunk_run clk_core_south $trunk_tap_buffer [list $axis [expr {$channel_mid - 3.0}] $axis $south_y] $input $south_tap

# The registers in the channel between the rows, the gate control among
# them, hang on a tap of their own at the foot. Those on the channel's
# islands lengthened whichever tree they joined, the south tap's from 207
# to 366 ps and the north tap's from 455 to 537 ps.
set channel_tap [odb::dbNet_create $block clk_core_tap_channel]
set input       [delay_line clk_core_channel_delay $trunk_channel_delay [expr {$axis + 4.0}] [expr {$channel_mid + 2.0}] $foot_net]
trunk_buffer clk_core_tap_channel $trunk_tap_buffer [expr {$axis - 4.0}] $channel_mid $input $channel_tap

set root_gates {}
for {set index 0} {$index < 8} {incr index} {
  lappend root_gates "u_clock_control.gen_slice\\\[$index\\\].u_root_gate.u_cell"
}

foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in $trunk_cells || [$inst getName] in $root_gates} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [um $x]
  set y [um $y]
  $iterm disconnect
  if {$x < $strip_x1} {
    $iterm connect $strip_tap
  } elseif {$y > $channel_y1} {
    $iterm connect $north_tap
  } elseif {$y > $channel_y0} {
    $iterm connect $channel_tap
  } else {
    $iterm connect $south_tap
  }
}

# ============================================================================
# Root gates and branches
# ============================================================================
# Every branch holds the same buffers at the same places along its side of
# the axis, one hop apart, and the same wire from the last of the hops to
# its pin. The branches of the slices beside the axis run out to the hop
# and back, so that their wire matches the farthest slice's.
set stages [expr {int(ceil($farthest / $trunk_hop - 1e-6))}]
set reach  [expr {$farthest - ($stages - 2) * $trunk_hop}]
if {$stages < 2} {
  fail [format "the farthest slice pin lies only %.1f um from the axis" $farthest]
}

# A fixed delay in front of the gates puts the slice registers among the
# top's.
set gate_net [delay_line clk_core_gate_delay $trunk_gate_delay [expr {$axis - 8.0}] [expr {$channel_mid - 2.0}] $foot_net]

dict for {index pin} $slice_pins {
  lassign $pin pin_x pin_y
  set side [expr {$pin_x < $axis ? -1 : 1}]
  set north [expr {$pin_y > $channel_mid}]
  set row_y [expr {$north ? $channel_mid + 2.0 : $channel_mid - 2.0}]
  set pin_row_y [expr {$north ? $channel_y1 - $row_halo - 0.5 : $channel_y0 + $row_halo + 0.5}]
  set near [expr {abs($pin_x - $axis) < $farthest / 2.0}]

  set gate [$block findInst [lindex $root_gates $index]]
  if {$gate eq "NULL"} {
    fail "no root gate of u_slice$index"
  }
  $gate swapMaster [[ord::get_db] findMaster $trunk_gate]
  $gate setLocation [expr {round(($axis + $side * 2.0) * $dbu)}] [expr {round(($row_y + ($near ? 1.0 : 0.0) * ($north ? 1 : -1)) * $dbu)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $gate_net
  set slice_net [[$gate findITerm GCLK] getNet]
  lappend trunk_nets [$slice_net getName]
  [$gate findITerm GCLK] disconnect
  lappend trunk_cells [$gate getName]

  set input [trunk_net clk_core_gate_$index]
  [$gate findITerm GCLK] connect $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$axis + $side * ($stage * $trunk_hop + 5.0 * ($stage == 0))}]
    set y $row_y
    set master $trunk_branch_buffer
    if {$stage == $stages - 1} {
      set from [expr {$axis + $side * ($stages - 2) * $trunk_hop}]
      set extra [expr {$reach - abs($pin_x - $from)}]
      if {$extra > 1.0} {
        set x [expr {$pin_x - $side * $extra / 2.0}]
      }
      set y $pin_row_y
      set master $trunk_pin_buffer
      set output $slice_net
    } else {
      set output [trunk_net clk_core_branch_${index}_$stage]
    }
    trunk_buffer clk_core_branch_${index}_$stage $master $x $y $input $output
    set input $output
  }
}
if {[llength [$port_net getITerms]] != 1} {
  fail "the clock port drives [expr {[llength [$port_net getITerms]] - 1}] pins besides the spine root"
}

# ============================================================================
# Legal places, then fixed
# ============================================================================
detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
lappend trunk_nets [$port_net getName]
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# ============================================================================
# Trunk wires
# ============================================================================
# The spine runs vertical on M7 in the middle column channel and the
# branches horizontal on M6 in the channel between the rows, at double width
# and spacing.
create_ndr -name clock_trunk -width $trunk_rule_width -spacing $trunk_rule_spacing
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]

# ============================================================================
# Nets for the tree builder
# ============================================================================
# The builder builds on the listed nets alone, so the nets behind the top's
# own clock gates and the APB clock are listed with the taps. The taps come
# first, and each level of gates behind them is a list of its own.
set tree_levels {}
set level [list $strip_tap $north_tap [[$block findBTerm apb_pclk] getNet] $south_tap $channel_tap]
while {[llength $level] > 0} {
  lappend tree_levels [lmap net $level { $net getName }]
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend next [[$inst findITerm GCLK] getNet]
      }
    }
  }
  set level $next
}
