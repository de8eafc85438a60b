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
source flow/dbe_top/routing.tcl

# The top's long nets run along the bands, the strip and the channels on M4
# to M7, so their estimate takes those layers rather than the M2 to M5 of
# the set-up.
set_wire_rc -signal -layers $estimate_layers

# ============================================================================
# Floorplan geometry
# ============================================================================
set die [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

set array_x0 $die_width
set array_y0 $die_height
set array_y1 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbe_slice"} {
    set box [$inst getBBox]
    set array_x0 [expr {min($array_x0, [um [$box xMin]])}]
    set array_y0 [expr {min($array_y0, [um [$box yMin]])}]
    set array_y1 [expr {max($array_y1, [um [$box yMax]])}]
  }
}
set strip_x1 [expr {$array_x0 - $row_halo}]
set north    [list [expr {$array_y1 + $row_halo}] $die_height]
set south    [list 0.0 [expr {$array_y0 - $row_halo}]]
set row_box  [[[$block findInst u_slice4] getBBox] yMax]
set channel  [list [expr {[um $row_box] + $row_halo}] [expr {[um [[[$block findInst u_slice0] getBBox] yMin]] - $row_halo}]]
set axis     [expr {([um [[[$block findInst u_slice1] getBBox] xMax]] + [um [[[$block findInst u_slice2] getBBox] xMin]]) / 2.0}]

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

# Highest point of the ports whose names start with the prefix
proc pin_top {prefix} {
  set top 0
  foreach bterm [$::block getBTerms] {
    if {[string match $prefix* [$bterm getName]]} {
      set top [expr {max($top, [[$bterm getBBox] yMax])}]
    }
  }
  return [um $top]
}

# ============================================================================
# Placement guides
# ============================================================================
# The placer keeps every other cell out of a fence, so a fence takes the
# logic that feeds its registers along with them. The strip stacks, from the
# ingress pins down to the egress pins, the ingress port stage, the first
# broadcast stage, the merge stage that joins the bands, the west merge
# stage and the egress port with its skid buffer and grant control. Each
# band holds its copy of the second broadcast stage and its first merge
# stage 290 um along from the strip, over column 1, where the hop from the
# strip and the hop to the farthest slice's pins are about equal (about
# 500 um each). At the band's west end the hop to u_slice3 and u_slice7 ran
# 800 um and missed by up to 163 ps at global route; over the axis, the
# wires from the strip were buffered along the channel between the rows,
# whose mouths overflowed. The root clock gates and their control stand on
# the array's axis in the channel between the rows.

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

proc cell_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc region {name members x0 y0 x1 y1} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach inst $members {
    $region addInst $inst
  }
  lappend ::fences [format "%-18s %6d cells  %7.1f %7.1f %7.1f %7.1f" $name [llength $members] $x0 $y0 $x1 $y1]
}

# A band fence spans its band and is as wide as its cells need
proc band_fence {name members centre span density} {
  lassign $span y0 y1
  set width [expr {max(4.0, [cell_area $members] / $density / ($y1 - $y0))}]
  set x0 [expr {max($::strip_x1, min($centre - $width / 2.0, $::die_width - $width))}]
  region $name $members $x0 $y0 [expr {$x0 + $width}] $y1
  return [expr {$x0 + $width}]
}

# A strip fence spans the strip and is as tall as its cells need; fences
# are stacked downward from the given top
proc strip_fence {name members top density} {
  set height [expr {max(4.0, [cell_area $members] / $density / $::strip_x1)}]
  region $name $members 0.0 [expr {$top - $height}] $::strip_x1 $top
  return [expr {$top - $height}]
}

set fences {}


set members [guide_members {^u_clock_control\.}]
band_fence clock_control $members $axis $channel $fence_density

# The profile lookup stays out of the port stage, so that the 32 profiles
# meet their multiplexer where the placer puts them and only the chosen
# limits enter the stage.
# The wake registers and the packet's slice at the port stand with it too,
# and so does the ingress unit's reset register.
set members {}
foreach inst [guide_members {^u_ingress\.(u_buffer\.|west_|u_west_gate\.|wake|port_slice|ready_west|packet_)}] {
  if {![string match *west_limits* [plain_name $inst]]} {
    lappend members $inst
  }
}
set members [concat [with_fanin $members] [guide_members {^u_reset\.reset\[2\]}]]
set ingress_top [expr {[pin_top ing_] + 2.0}]
set top [strip_fence ingress_port $members $ingress_top $strip_density]

set members [with_fanin [guide_members {^u_ingress\.(first_(data|meta|limits)|u_first_gate\.)}]]
set top [strip_fence broadcast_first $members $top $strip_density]

set members [with_fanin [guide_members {^u_egress\.(middle_beat|u_middle_gate\.)}]]
set top [strip_fence egress_middle $members $top $strip_density]

set members [with_fanin [guide_members {^u_egress\.(west_beat|u_west_gate\.)}]]
set top [strip_fence egress_west $members $top $strip_density]

set members [with_fanin [guide_members {^u_egress\.(u_buffer\.|egr_|remaining|last_grant|slice_out_(grant|stall)|stall_late|offer|grant_late)}]]
lappend members {*}[guide_members {^u_reset\.reset\[3\]}]
set top [strip_fence egress_port $members $top $strip_density]
if {$top < 0.0} {
  fail [format "the strip fences run %.1f um below the die" [expr {-$top}]]
}

# The profile table takes the strip above the port stage. In a fence of
# the other fences' density there, its 1,056 registers and their write
# fan-out held 72% of the 41,379 violations of the trial route, and at half
# that density half of 29,108. In the north band it blocked the pins of
# u_slice0, and with part of it below the egress port the south band's
# west end overflowed.
set members [with_fanin [guide_members {^u_registers\.gen_profile\[}]]
set region [odb::dbRegion_create $block profiles]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 [dbu $ingress_top] [dbu $strip_x1] [dbu [lindex $north 0]]
foreach inst $members {
  $region addInst $inst
}
lappend fences [format "%-18s %6d cells  %7.1f %7.1f %7.1f %7.1f" profiles [llength $members] \
  0.0 $ingress_top $strip_x1 [lindex $north 0]]

# Copy b of the second broadcast stage and of the first merge stage serves
# the four slices of band b.
set second_flops [guide_members {^u_ingress\.slice_in_(data|meta|limits)\[\d+\]}]
set band_flops   [guide_members {^u_egress\.band_beat\[\d+\]}]
set word_widths [dict create data 256 meta 59 limits 33]
set band_width [expr {[llength $band_flops] / 2}]
foreach band {0 1} span [list $north $south] {
  set members [guide_members "^u_ingress\\.gen_band\\\[$band\\\]\\.u_second_gate\\."]
  foreach inst [guide_members {^u_ingress\.(slice_in_valid|ready_near)\[\d+\]}] {
    regexp {\[(\d+)\]} [plain_name $inst] -> slice
    if {$slice / 4 == $band} {
      lappend members $inst
    }
  }
  foreach inst $second_flops {
    regexp {slice_in_(data|meta|limits)\[(\d+)\]} [plain_name $inst] -> word bit
    if {$bit / [dict get $word_widths $word] == $band} {
      lappend members $inst
    }
  }
  set next [band_fence broadcast_second$band $members [expr {$strip_x1 + $band_copy_offset}] $span $fence_density]

  set members [guide_members "^u_egress\\.gen_band\\\[$band\\\]\\.u_band_gate\\."]
  foreach inst $band_flops {
    regexp {band_beat\[(\d+)\]} [plain_name $inst] -> bit
    if {$bit / $band_width == $band} {
      lappend members $inst
    }
  }
  set members [with_fanin $members]
  set band_east [band_fence egress_band$band $members \
    [expr {$next + [cell_area $members] / $fence_density / ([lindex $span 1] - [lindex $span 0]) / 2.0}] $span $fence_density]
  if {$band == 0} {
    set north_east $band_east
  }
}

# Each notification group, with the input buffers of its slices, stands
# over the middle channel in its own band, so that only the group's output
# crosses between the bands.
foreach band {0 1} span [list $north $south] {
  set members {}
  foreach member {0 1 2 3} {
    set slice [expr {4 * $band + $member}]
    lappend members {*}[guide_members "^u_ddn\\.(gen_input\\\[$slice\\\]\\.|slice_ntf_ready\\\[$slice\\\]|ready_late\\\[$slice\\\])"]
  }
  lappend members {*}[guide_members "^u_ddn\\.gen_group\\\[$band\\\]\\."]
  band_fence notification$band [with_fanin $members] $axis $span $fence_density
}

# The command unit and the gates of cmd_ready stand in the north band just
# west of the notification group, beside the command pins. Left free, the
# skid register went into the middle column channel 118 um below the band
# and a gate of cmd_ready into the west channel, and the port missed its
# budget by 62 ps.
set notice [lindex [[$block findRegion notification0] getBoundaries] 0]
set driver {}
foreach iterm [[[$block findBTerm cmd_ready] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend driver [$iterm getInst]
  }
}
set members [with_fanin [concat [guide_members {^u_command\.}] $driver]]
set width [expr {max(4.0, [cell_area $members] / $fence_density / ([lindex $north 1] - [lindex $north 0]))}]
band_fence command $members [expr {[um [$notice xMin]] - $width / 2.0}] $north $fence_density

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

# The constraints time each scan port against the clock of its chain, and
# name the port bits of the apb_pclk chains. The plan must give apb_pclk
# exactly those bits.
set apb_bits {}
foreach {domain first share} $plan {
  if {$domain eq "apb_pclk"} {
    set apb_bits [lsort -integer [lrange $chain_bits $first [expr {$first + $share - 1}]]]
  }
}
foreach mode {func shift} {
  set channel [open [sdc_file $mode]]
  set text [read $channel]
  close $channel
  if {![regexp {\nset apb_scan_bits \{([0-9 ]*)\}} $text -> named]} {
    fail "[sdc_file $mode] does not name the apb_pclk scan bits (apb_scan_bits)"
  }
  if {[lsort -integer $named] ne $apb_bits} {
    fail "the apb_pclk chains are on port bits {$apb_bits}, and [sdc_file $mode] times bits {$named} against apb_pclk"
  }
}
puts "scan ports of apb_pclk: bits $apb_bits, as the constraints name them"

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
# Scan enable and the nets between the stages and the slices get their
# buffer trees here, and the long nets are then buffered for setup. Setup
# repair swaps no pins and so rebuilds no logic, because the cells of a
# rebuilt cone are put on the straight line between their pins, often over a
# slice, and legalization then moves them to the nearest row.
# The fences have placed the stages and are lifted first. They fill the
# strip, and the legalizer keeps other cells out of them, so with them kept
# the repeaters of the strip's nets stood in the bands and channels and
# their detours took the early ready to the west stage 625 ps over.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement

# Buffers that the repairs put over a slice are legalized into a band, the
# strip or a channel, so the nets they drive are repaired once more. The
# placement is not improved afterwards, because its moves took buffers away
# from the slice pins and left about 700 pins far over their slew limit.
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
