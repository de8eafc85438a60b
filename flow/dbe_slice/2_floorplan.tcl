# ----------------------------------------------------------------------------
# 2_floorplan.tcl : slice outline, macros, ports, rows and taps
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/dbe_slice/settings.tcl

read_lefs
read_libraries
read_verilog $build/1_synth.v
link_design dbe_slice
read_constraints [sdc_file func]
source $tech/layer_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ============================================================================
# Outline
# ============================================================================
# The core holds the synthesized cells and the macros at the starting
# utilization, and the die keeps the aspect ratio around it.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Die height H from (a H - 2 m) (H - 2 m) = core area
set m $core_margin
set a $aspect_ratio
set die_height [expr {(2.0 * $m * ($a + 1.0) \
  + sqrt(4.0 * $m * $m * ($a + 1.0) * ($a + 1.0) - 4.0 * $a * (4.0 * $m * $m - $core_target))) \
  / (2.0 * $a)}]
set core_height [snap [expr {$die_height - 2.0 * $m}] $row_height]
set core_width  [snap [expr {$a * $die_height - 2.0 * $m}] $site_width]

# The top's column pitch is the slice width plus the widest channel under the
# limit, in whole column steps, so a width just past a step leaves a channel
# of up to one step less. Channels of 10.96 um crowded the top's routing at
# the corners of the slices, so the width is raised to the next width that
# leaves at least the minimum channel, and the height follows from the core
# area.
set steps   [expr {floor(($core_width + 2.0 * $m + $top_channel_limit) / $top_column_step)}]
set channel [expr {$steps * $top_column_step - $core_width - 2.0 * $m}]
if {$channel < $top_channel_min} {
  set wider [expr {($steps + 1) * $top_column_step - $top_channel_max - 2.0 * $m}]
  set core_width  [expr {(floor($wider / $site_width + 1e-6) + 1) * $site_width}]
  set core_height [expr {ceil($core_target / $core_width / $row_height - 1e-6) * $row_height}]
}
set die_width   [expr {$core_width + 2.0 * $m}]
set die_height  [expr {$core_height + 2.0 * $m}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $track_script

set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]

set outline [open $build/2_floorplan.outline w]
puts $outline [format "%-22s %12.1f" cell_area_um2 $cell_area]
puts $outline [format "%-22s %12.1f" macro_area_um2 $macro_area]
puts $outline [format "%-22s %12.1f" core_target_um2 $core_target]
puts $outline [format "%-22s %12.3f" die_width_um $die_width]
puts $outline [format "%-22s %12.3f" die_height_um $die_height]
puts $outline [format "%-22s %12.3f" core_width_um $core_width]
puts $outline [format "%-22s %12.3f" core_height_um $core_height]
puts $outline [format "%-22s %12.4f" aspect_ratio [expr {$die_width / $die_height}]]
puts $outline [format "%-22s %12.4f" utilization \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# ============================================================================
# Macro groups
# ============================================================================
proc by_name {objects} {
  set pairs [lmap object $objects {list [$object getName] $object}]
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}

set pages    {}
set contexts {}
set links    {}
set frees    {}
set wheels   {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -- $master {
    fakeram_256x128 {
      lappend pages $inst
    }
    fakeram7_64x256 {
      lappend wheels $inst
    }
    fakeregfile_128x64 {
      if {[string match $context_pattern $name]} {
        lappend contexts $inst
      } elseif {[string match $link_pattern $name]} {
        lappend links $inst
      } elseif {[string match $free_pattern $name]} {
        lappend frees $inst
      } else {
        fail "regfile $name belongs to no group"
      }
    }
    default {
      fail "macro $name of $master has no place in the floorplan"
    }
  }
}
foreach {group count} {pages 8 contexts 4 links 4 frees 1 wheels 1} {
  if {[llength [set $group]] != $count} {
    fail "expected $count macros in $group, found [llength [set $group]]"
  }
}
set pages    [by_name $pages]
set contexts [by_name $contexts]
set links    [by_name $links]

# Macro origins snap to the site grid. Along the pin edge the origin puts
# the first M4 pin on a track of the macro's orientation, since a flip about
# the x axis moves the pins off the grid that an unflipped macro meets.
# Across it, the origin moves by up to eight sites in one direction until
# every M5 track is off the pins, because the router finds no access to a
# pin that an M5 track crosses near its outer end. The right edge is
# returned, so that a row of macros is placed from west to east.
set db_tech   [ord::get_db_tech]
set m4_grid   [$block findTrackGrid [$db_tech findLayer M4]]
set m5_grid   [$block findTrackGrid [$db_tech findLayer M5]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set pin_clearance 4
set macro_shift   [expr {8 * $site_width}]

proc first_pin {master} {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  fail "[$master getName] has no pin on M4"
}

proc clear_of_m5 {low high} {
  set low  [expr {$low - $::pin_clearance - $::m5_origin}]
  set high [expr {$high + $::pin_clearance - $::m5_origin}]
  return [expr {floor(double($high) / $::m5_step) < ceil(double($low) / $::m5_step)}]
}

proc place_at {inst x y orientation {direction 1}} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [first_pin $master] pin_low pin_high centre
  if {$orientation in {R180 MY}} {
    lassign [list [expr {$width - $pin_high}] [expr {$width - $pin_low}]] pin_low pin_high
  }
  if {$orientation in {R180 MX}} {
    set centre [expr {$height - $centre}]
  }

  set site  [expr {round($::site_width * $::dbu)}]
  set start [expr {round($::core_x0 * $::dbu) + round(($x - $::core_x0) / $::site_width) * $site}]
  set left ""
  foreach step {0 1 2 3 4 5 6 7 8} {
    set candidate [expr {$start + $direction * $step * $site}]
    if {[clear_of_m5 [expr {$candidate + $pin_low}] [expr {$candidate + $pin_high}]]} {
      set left $candidate
      break
    }
  }
  if {$left eq ""} {
    fail "no origin near x = $x keeps M5 tracks off the pins of [$inst getName]"
  }

  set origin [expr {int(ceil($y * $::dbu - 1e-6))}]
  set offset [expr {($origin + $centre - $::m4_origin) % $::m4_step}]
  if {$offset != 0} {
    incr origin [expr {$::m4_step - $offset}]
  }
  place_macro -macro_name [$inst getName] -location [list [um $left] [um $origin]] -orientation $orientation -exact
  return [um [expr {$left + $width}]]
}

# ============================================================================
# Page macros
# ============================================================================
# Four pairs along the south edge, one pair per bank, back to back. In each
# pair the west macro is mirrored so that both pin edges face the channel
# between them, which holds the write fan-out and the read mux of the bank.
# Both are also flipped upside down, so that the read data pins, which lie
# in the lower half of the edge, face north toward the egress logic.
# The east end of the row is left to standard-cell rows, so that the clock
# tree meets its pin on the back edge without running around a page macro.
set page_master [[lindex $pages 0] getMaster]
set page_width  [expr {ceil([um [$page_master getWidth]] / $site_width) * $site_width}]
set page_height [um [$page_master getHeight]]
set pair_pitch  [expr {floor(($core_width - $clock_bay - 8.0 * $macro_shift) / 4.0 / $site_width) * $site_width}]
set page_channel [expr {$pair_pitch - 2.0 * $page_width}]
if {$page_channel < $page_channel_min} {
  fail [format "page channel %.1f um is under %.1f um" $page_channel $page_channel_min]
}

set edge $core_x0
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {max($core_x0 + $bank * $pair_pitch, $edge)}]
  set edge [place_at [lindex $pages [expr {2 * $bank}]] $x $core_y0 R180]
  set east_x [expr {max($x + $pair_pitch - $page_width, $edge)}]
  set edge [place_at [lindex $pages [expr {2 * $bank + 1}]] $east_x $core_y0 MX]
}
if {$edge > $core_x1 - $clock_bay} {
  fail "the page macros run into the clock bay"
}
set page_east $edge
set page_top [expr {$core_y0 + $page_height}]

# ============================================================================
# Regfile cluster and timer wheel
# ============================================================================
# Context-table and link regfiles form one row at the centre of the band
# above the pages, in mirrored pairs facing shared channels. The free-list
# regfile follows the link pairs, and the timer wheel closes the east end
# with its pins facing west.
set file_master [[lindex $contexts 0] getMaster]
set file_width  [expr {ceil([um [$file_master getWidth]] / $site_width) * $site_width}]
set file_height [um [$file_master getHeight]]
set wheel       [lindex $wheels 0]
set wheel_width  [um [[$wheel getMaster] getWidth]]
set wheel_height [um [[$wheel getMaster] getHeight]]

set band_middle [expr {($page_top + $core_y1) / 2.0}]
set wheel_x [expr {$core_x1 - ceil($wheel_width / $site_width) * $site_width}]
place_at $wheel $wheel_x [expr {$band_middle - $wheel_height / 2.0}] R0 -1
set wheel_x [um [[$wheel getBBox] xMin]]

set pair_width [expr {2.0 * $file_width + $file_channel}]
set cluster_width [expr {4.0 * $pair_width + $file_width + $file_channel}]
set cluster_x [expr {$core_x0 + floor(($core_width - $cluster_width) / 2.0 / $site_width) * $site_width}]
set cluster_limit [expr {$wheel_x - ceil(($wheel_channel + $cluster_width + 9.0 * $macro_shift) / $site_width) * $site_width}]
if {$cluster_x > $cluster_limit} {
  set cluster_x $cluster_limit
}
if {$cluster_x < $core_x0} {
  fail "the regfile cluster does not fit beside the timer wheel"
}
set cluster_y [expr {$band_middle - $file_height / 2.0}]

set x $cluster_x
foreach {west east} [concat $contexts $links] {
  set edge [place_at $west $x $cluster_y MY]
  set east_x [expr {max($x + $file_width + $file_channel, $edge + $file_channel)}]
  set edge [place_at $east $east_x $cluster_y R0]
  set x [expr {max($east_x + $file_width, $edge)}]
}
set edge [place_at [lindex $frees 0] $x $cluster_y MY]
if {$edge + $wheel_channel > $wheel_x + 1e-6} {
  fail "the regfile cluster leaves under $wheel_channel um beside the timer wheel"
}

set outline [open $build/2_floorplan.outline a]
puts $outline [format "%-22s %12.3f" page_channel_um $page_channel]
puts $outline [format "%-22s %12.3f" clock_bay_um [expr {$core_x1 - $page_east}]]
puts $outline [format "%-22s %12.3f" file_channel_um $file_channel]
puts $outline [format "%-22s %12.3f" cluster_x_um $cluster_x]
puts $outline [format "%-22s %12.3f" cluster_y_um $cluster_y]
puts $outline [format "%-22s %12.3f" wheel_x_um $wheel_x]
close $outline

# ============================================================================
# Macro legality
# ============================================================================
set boxes {}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  if {$lx < $core_x0 - 1e-6 || $ly < $core_y0 - 1e-6 || $ux > $core_x1 + 1e-6 || $uy > $core_y1 + 1e-6} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name olx oly oux ouy
    if {$lx < $oux - 1e-6 && $olx < $ux - 1e-6 && $ly < $ouy - 1e-6 && $oly < $uy - 1e-6} {
      fail "macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] $lx $ly $ux $uy]
}

# ============================================================================
# Rows and taps
# ============================================================================
# The core straps stop short of a macro's halo, so the rails of the first rows
# above and below a macro would meet no strap between the channels. A clock
# root buffer in such a row dropped 0.94% against the slice's 0.6%, so the rows
# are cut back that much further from the macros' top and bottom edges.
set tap_master [lindex [read_list $tech/tap_cells.txt] 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $rail_reach}]

# Channels are at least 14 um wide, so every row piece in them keeps a tap
# and no blockage is needed. A density cap over the channels was dropped
# because legalization then moved cells 8 um on average.

# ============================================================================
# Ports
# ============================================================================
# Signal ports sit on the north edge on one vertical layer. Ingress and
# commands take the west half, notifications, status and egress the east
# half. Scan pairs are spread evenly over the whole edge so that each chain
# starts and ends above its own strip. The clock and busy sit on the back
# edge over the clock bay, next to the top's root gate and its control.
set groups {
  west {in_valid in_ready in_limits* in_meta* in_data* cmd_valid cmd_ready cmd_data* rst_core_n tick scan_en}
  east {ntf_valid ntf_ready ntf_data* evt* out_offer out_beats* out_grant out_valid out_stall out_meta* out_data*}
}
set members [dict create west {} east {} scan {} clock {}]
foreach bterm [by_name [$block getBTerms]] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {$name in {clk_core busy}} {
    dict lappend members clock $name
    continue
  }
  if {[string match scan_in* $name] || [string match scan_out* $name]} {
    dict lappend members scan $name
    continue
  }
  set side ""
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $group
      }
    }
  }
  if {$side eq ""} {
    fail "port $name has no place on the north edge"
  }
  dict lappend members $side $name
}

# Order each half by the listed patterns, then by bit
proc ordered {names patterns} {
  set result {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && [lsearch -exact $result $name] < 0} {
        lappend result $name
      }
    }
  }
  return $result
}

set layer      [[ord::get_db_tech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_xs   [lsort -real [lmap x [$track_grid getGridX] {um $x}]]
set pin_y      [expr {$die_height - 0.1}]

# Scan pairs first, at even spacing
set scan_names [dict get $members scan]
set chains [expr {[llength $scan_names] / 2}]
set reserved {}
for {set c 0} {$c < $chains} {incr c} {
  set centre [expr {$core_x0 + ($c + 0.5) * $core_width / $chains}]
  set index [lsearch -sorted -real -bisect $track_xs $centre]
  set in_x  [lindex $track_xs $index]
  set out_x [lindex $track_xs [expr {$index + 2 * $pin_pitch_tracks}]]
  place_pin -pin_name "scan_in\[$c\]" -layer $pin_layer -location [list $in_x $pin_y] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$c\]" -layer $pin_layer -location [list $out_x $pin_y] -force_to_die_boundary
  lappend reserved $in_x $out_x
}

set bay_middle [expr {($page_east + $core_x1) / 2.0}]
set clock_x [lindex $track_xs [lsearch -sorted -real -bisect $track_xs $bay_middle]]
set busy_x  [lindex $track_xs [lsearch -sorted -real -bisect $track_xs [expr {$bay_middle - $back_pin_gap}]]]
place_pin -pin_name clk_core -layer $pin_layer -location [list $clock_x 0.1] -force_to_die_boundary
place_pin -pin_name busy -layer $pin_layer -location [list $busy_x 0.1] -force_to_die_boundary

# Free tracks of a span, kept clear of the reserved pins
proc free_tracks {lx ux} {
  set clearance [expr {$::pin_pitch_tracks * 0.048}]
  set result {}
  foreach x $::track_xs {
    if {$x < $lx || $x > $ux} {
      continue
    }
    set clear 1
    foreach taken $::reserved {
      if {abs($x - $taken) < $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend result $x
    }
  }
  return $result
}

set middle [expr {$die_width / 2.0}]
set spans [dict create \
  west [list [expr {$core_x0 + 1.0}] [expr {$middle - $pin_half_gap}]] \
  east [list [expr {$middle + $pin_half_gap}] [expr {$core_x1 - 1.0}]]]
foreach {side patterns} $groups {
  set names [ordered [dict get $members $side] $patterns]
  lassign [dict get $spans $side] lx ux
  set tracks [free_tracks $lx $ux]
  set count [llength $names]
  set slots [llength $tracks]
  if {$slots < $count * $pin_pitch_tracks / 2} {
    fail "$side half has $slots tracks for $count pins"
  }
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $tracks [expr {int(($i + 0.5) * $slots / $count)}]]
    place_pin -pin_name [lindex $names $i] -layer $pin_layer -location [list $x $pin_y] -force_to_die_boundary
  }
}

# ============================================================================
# Checkpoint
# ============================================================================
source $tech/routing_partition.tcl
save_stage 2_floorplan
