# ----------------------------------------------------------------------------
# 5_place.tcl : engine placement and scan stitching by location
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/dbe_top/settings.tcl

open_stage 4_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set_dont_use [concat [read_list $tech/dont_use.txt] $other_flops]
source $tech/routing_top.tcl

# The top's long nets run on M4 to M7, and over a slice on M7 alone, so their
# estimate takes those layers rather than the M2 to M5 of the set-up. With
# the lower layers a 190 um wire from the band to a south-row pin looks too
# slow to go unbuffered, and a buffer has no site over the slice.
set_wire_rc -signal -layers $estimate_layers

# ============================================================================
# Band geometry
# ============================================================================
set die [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

set band_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbe_slice"} {
    set band_bottom [expr {max($band_bottom, [um [[$inst getBBox] yMax]])}]
  }
}
set band_bottom [expr {$band_bottom + $row_halo}]
set band_middle [expr {($band_bottom + $die_height) / 2.0}]
set middle      [expr {$die_width / 2.0}]

# Centre of the pins of one slice port bus, in die coordinates
proc pin_centre {slice port} {
  set inst [[ord::get_db_block] findInst $slice]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match "$port\\\[*" [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
    }
  }
  return [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $::dbu}]
}

# ============================================================================
# Placement guides
# ============================================================================
# The placer keeps every other cell out of a fence, so a fence takes the
# logic that feeds its registers along with them. Ingress runs in the upper
# half of the band and egress in the lower half. The ingress port stage and
# the egress skid buffer with the grant control, which reads egr_ready
# without a register, stand at the west pins. Each copy of the second
# broadcast stage sits over the ingress pins of its half of the die, and the
# first stage between the copies and the west edge. Each column's first merge
# stage sits over that column's egress pins, so that the wires to both of its
# slices run straight north and south, and the later merge stages step from
# the middle back to the west. The root clock gates stand under the clock pin.

# Instance names keep the escapes of their hierarchy, which the patterns leave out
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc guide_members {pattern} {
  set members {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    fail "no instance matches the placement guide $pattern"
  }
  return $members
}

# Adds the logic that feeds the members, back to the nearest registers, so
# that a fenced stage keeps its own multiplexers and enables
proc with_fanin {members} {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set frontier $members
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          set master [$driver getMaster]
          if {[dict exists $inside [$driver getName]] || [$master isSequential] || [$master isBlock]} {
            continue
          }
          dict set inside [$driver getName] 1
          lappend members $driver
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return $members
}

# A fence is as wide as its cells need at the fence density
proc guide_width {members height density} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {max(4.0, $area / $density / $height)}]
}

proc fence {name members centre y0 y1 {density ""}} {
  if {$density eq ""} {
    set density $::fence_density
  }
  set width [guide_width $members [expr {$y1 - $y0}] $density]
  set x0 [expr {max(0.0, min($centre - $width / 2.0, $::die_width - $width))}]
  set x1 [expr {$x0 + $width}]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach inst $members {
    $region addInst $inst
  }
  lappend ::fences [format "%-18s %6d cells  %7.1f %7.1f %7.1f %7.1f" $name [llength $members] $x0 $y0 $x1 $y1]
}

set fences {}
set upper [list $band_middle [expr {$die_height - 6.0}]]
set lower [list $band_bottom $band_middle]

fence root_gates [guide_members {^u_clock_control\.gen_slice\[\d+\]\.u_root_gate\.}] \
  $middle [expr {$die_height - 5.0}] $die_height

# The profile lookup stays out of the fence, so that the 32 profiles meet
# their multiplexer where the placer puts them and only the chosen limits
# enter the port stage. With the lookup inside, 1,056 profile wires entered
# the fence and left 768 router markers beside it.
set members {}
foreach inst [guide_members {^u_ingress\.(u_buffer\.|west_|u_west_gate\.)}] {
  if {![string match *west_limits* [plain_name $inst]]} {
    lappend members $inst
  }
}
# The port stage reaches the north edge, since the upper ingress pins lie
# above the 6 um that the other fences leave for the root gates, and their
# wires crowded that strip when they had to turn south into the fence.
fence ingress_port [with_fanin $members] 0.0 $band_middle $die_height $ingress_density

set members [with_fanin [guide_members {^u_egress\.(u_buffer\.|egr_|remaining|last_grant|slice_out_(grant|stall)|stall_late)}]]
fence egress_port $members 0.0 {*}$lower

# Copy h of the second broadcast stage holds bits [h * width +: width] of
# each flattened word and feeds the slices of columns 2h and 2h + 1
set second_flops [guide_members {^u_ingress\.slice_in_(data|meta|limits)\[\d+\]}]
set word_widths [dict create data 256 meta 59 limits 33]
set copy_centres {}
foreach half {0 1} columns {{0 1} {2 3}} {
  set members [guide_members "^u_ingress\\.gen_half\\\[$half\\\]\\.u_second_gate\\."]
  foreach inst $second_flops {
    regexp {slice_in_(data|meta|limits)\[(\d+)\]} [plain_name $inst] -> word bit
    if {$bit / [dict get $word_widths $word] == $half} {
      lappend members $inst
    }
  }
  set xs [lmap column $columns {pin_centre u_slice$column in_data}]
  set centre [expr {[tcl::mathop::+ {*}$xs] / 2.0}]
  lappend copy_centres $centre
  fence broadcast_second$half $members $centre {*}$upper
}

# The first stage stands halfway between the west edge and the east copy
set members [with_fanin [guide_members {^u_ingress\.(first_(data|meta|limits)|u_first_gate\.)}]]
fence broadcast_first $members [expr {[lindex $copy_centres 1] / 2.0}] {*}$upper

# The first merge stage has a register set over the egress pins of each column
set column_flops [guide_members {^u_egress\.column_beat\[\d+\]}]
set column_width [expr {[llength $column_flops] / 4}]
set merge_centres {}
for {set column 0} {$column < 4} {incr column} {
  set members [guide_members "^u_egress\\.gen_column\\\[$column\\\]\\.u_column_gate\\."]
  foreach inst $column_flops {
    regexp {column_beat\[(\d+)\]} [plain_name $inst] -> bit
    if {$bit / $column_width == $column} {
      lappend members $inst
    }
  }
  set centre [pin_centre u_slice$column out_data]
  lappend merge_centres $centre
  fence egress_column$column [with_fanin $members] $centre {*}$lower
}

set merge_x [expr {[tcl::mathop::+ {*}$merge_centres] / 4.0}]
set members [with_fanin [guide_members {^u_egress\.(middle_beat|u_middle_gate\.)}]]
fence egress_middle $members $merge_x {*}$lower

set members [with_fanin [guide_members {^u_egress\.(west_beat|u_west_gate\.)}]]
fence egress_west $members [expr {$merge_x / 2.0}] {*}$lower

set report [open $build/5_place.fences w]
puts $report [join $fences \n]
close $report

# ============================================================================
# Global placement
# ============================================================================
# Cells keep a site free on each side, because the west port stages packed
# repair and hold buffers to over 80% in places that detailed routing could
# not reach.
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -routability_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================
# The top's chains are cut per clock domain into vertical strips of equal
# flop count, and the strips are given to the chains in the order of their
# pins along the north edge. Each chain runs south along the west half of its
# strip and back north along the east half, so that it starts and ends near
# its own pins.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return "cell:[$inst getName]"
    }
    set net [$next getNet]
  }
  return "unknown"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, with its driver and, in turn, the
# driver's own input nets that are left without loads
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_net $input
  }
}

set package [open rtl/dbe_pkg.sv]
set package_text [read $package]
close $package
regexp {SLICE_SCAN_CHAINS\s*=\s*([0-9]+)} $package_text -> slice_chains
regexp {TOP_SCAN_CHAINS\s*=\s*([0-9]+)} $package_text -> top_chains

set chain_bits {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set bit [expr {8 * $slice_chains + $chain}]
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$block findBTerm "scan_out\[$bit\]"] eq "NULL"} {
    fail "scan port bit $bit of top chain $chain is missing"
  }
  set box [$port getBBox]
  lappend chain_bits [list $bit [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set chain_bits [lmap pair [lsort -integer -index 1 $chain_bits] {lindex $pair 0}]

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
set flops 0
dict for {domain members} $domains {
  if {$domain ni {clk_core apb_pclk}} {
    fail "[llength $members] scan flops are clocked from $domain"
  }
  incr flops [llength $members]
}
if {$flops > $top_chains * $chain_limit} {
  fail "$flops scan flops exceed $top_chains chains of $chain_limit"
}

# Domains take consecutive chains from the west, in the order of their mean
# x, in proportion to their flops. Each keeps at least the chains that its
# flops need under the length limit.
set order {}
dict for {domain members} $domains {
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [lindex [centre $inst] 0]}]
  }
  lappend order [list $domain [expr {$sum / [llength $members]}]]
}
set order [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]

set needed [dict create]
foreach domain $order {
  dict set needed $domain [expr {int(ceil(double([llength [dict get $domains $domain]]) / $chain_limit))}]
}
set plan {}
set first 0
set left_chains $top_chains
set left_flops $flops
for {set i 0} {$i < [llength $order]} {incr i} {
  set domain [lindex $order $i]
  set count [llength [dict get $domains $domain]]
  set reserve 0
  foreach later [lrange $order [expr {$i + 1}] end] {
    incr reserve [dict get $needed $later]
  }
  set share [expr {int(round(double($count) * $left_chains / $left_flops))}]
  set share [expr {min(max($share, [dict get $needed $domain]), $left_chains - $reserve)}]
  if {$share < [dict get $needed $domain]} {
    fail "domain $domain needs [dict get $needed $domain] chains, $share are left"
  }
  puts [format "scan domain %-10s %6d flops, %3d chains" $domain $count $share]
  lappend plan $domain $first $share
  incr first $share
  incr left_chains -$share
  incr left_flops -$count
}

set report [open $build/5_place.chains w]
puts $report [format "%-6s %-10s %6s  %s" port domain flops "first / last"]
foreach {domain first share} $plan {
  set members [lsort -integer -command by_x [dict get $domains $domain]]
  set count [llength $members]
  for {set strip 0} {$strip < $share} {incr strip} {
    set bit [lindex $chain_bits [expr {$first + $strip}]]
    set strip_flops [lrange $members [expr {$strip * $count / $share}] [expr {($strip + 1) * $count / $share - 1}]]
    if {[llength $strip_flops] > $chain_limit} {
      fail "chain on port bit $bit holds [llength $strip_flops] flops"
    }
    set half [expr {[llength $strip_flops] / 2}]
    set down [lsort -integer -decreasing -command by_y [lrange $strip_flops 0 [expr {$half - 1}]]]
    set up   [lsort -integer -command by_y [lrange $strip_flops $half end]]

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $previous
    }
    set chain_order [concat $down $up]
    foreach inst $chain_order {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The scan output leaves its constant driver for the last flop
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      remove_dead_net $tied
    }
    $scan_out connect $previous
    puts $report [format "%-6d %-10s %6d  %s / %s" $bit $domain [llength $chain_order] \
      [[lindex $chain_order 0] getName] [[lindex $chain_order end] getName]]
  }
}
close $report

# ============================================================================
# Repair and detailed placement
# ============================================================================
# Scan enable and the nets between the band and the slices get their buffer
# trees here, and the long nets are then buffered for setup. Setup repair
# swaps no pins and so rebuilds no logic, because the cells of a rebuilt cone
# are put on the straight line between their pins, often over a slice, and
# legalization then moves them up to 150 um to the nearest row.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement

# Buffers that the repairs put over a slice are legalized into the band or
# the channel between the rows, so the nets they drive are repaired once
# more. The placement is not improved afterwards, because its moves took
# buffers away from the slice pins and left about 700 pins far over their
# slew limit.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ============================================================================
# Timing
# ============================================================================
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_report [utl::teeStringEnd]
if {[regexp -nocase {warning} $setup_report]} {
  fail "check_setup found unconstrained or unclocked endpoints"
}

set timing $build/5_place.timing.rpt
set report [open $timing w]
puts $report [format "wns %.1f ps" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $report [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "worst slack %.1f ps" [sta::worst_slack -max]]
close $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# ============================================================================
# Cell counts
# ============================================================================
set counts [dict create logic 0 flops 0 buffers 0 slices 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts slices
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    dict incr counts physical
  } elseif {[$master isSequential]} {
    dict incr counts flops
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}
set stat [open $build/5_place.stat w]
foreach kind {logic flops buffers slices physical} {
  puts $stat [format "%-24s %10d" $kind [dict get $counts $kind]]
}
puts $stat [format "%-24s %10d" instances [tcl::mathop::+ {*}[dict values $counts]]]
close $stat

# ============================================================================
# Checkpoint
# ============================================================================
connect_supplies
save_stage 5_place
write_verilog -remove_cells [read_list $tech/tap_cells.txt] $build/5_place.v
