# ----------------------------------------------------------------------------
# 2_floorplan.tcl : engine outline, slice array, rows and ports
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/dbe_top/settings.tcl

read_lefs
read_libraries
read_verilog $build/1_synth.v
link_design dbe_top
read_constraints [sdc_file func]
source $tech/layer_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Outline
# ============================================================================
# Column and row pitches are the slice plus the widest channel that stays
# within the limit. The column step is a whole number of sites and of M3, M5
# and M7 tracks, so that mirrored slices keep their pins on the top's tracks.
# The west strip is a whole number of column steps for the same reason, and
# the two bands share whatever height the aspect ratio leaves.
set slice_master [[ord::get_db] findMaster dbe_slice]
if {$slice_master eq "NULL"} {
  fail "no dbe_slice abstract is loaded"
}
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set row_height [um [$site getHeight]]

set column_pitch [expr {floor(($slice_width + $channel_limit) / $column_step) * $column_step}]
set row_pitch    [expr {floor(($slice_height + $channel_limit) / $row_height) * $row_height}]
set strip        [expr {round($strip_width / $column_step) * $column_step}]

set die_width  [expr {$strip + 3 * $column_pitch + $slice_width}]
set die_height [expr {ceil($die_width / $aspect_ratio / $row_height) * $row_height}]
set array_height [expr {$row_pitch + $slice_height}]
set south_band [expr {floor(($die_height - $array_height) / 2.0 / $row_height) * $row_height}]
set north_band [expr {$die_height - $array_height - $south_band}]
if {$die_width * $die_height > $die_area_goal} {
  fail [format "the die of %.0f um2 exceeds the %.0f um2 goal" [expr {$die_width * $die_height}] $die_area_goal]
}
if {min($south_band, $north_band) < 10 * $row_height} {
  fail [format "the bands are %.1f and %.1f um high" $south_band $north_band]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $track_script
source $tech/routing_top.tcl

# ============================================================================
# Slices
# ============================================================================
# Column c holds u_slice<c> in the north row and u_slice<c+4> in the south
# row. The north row faces north and the south row is mirrored about the x
# axis, so that its pins face the south band. The east columns are mirrored
# about the y axis as well, so that every clock pin, at the east end of a
# slice's back edge, lies in the channel between the rows near the array's
# axis.
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  fail "expected 8 dbe_slice instances, found [llength $slices]"
}

foreach inst $slices {
  if {![regexp {u_slice([0-7])$} [$inst getName] -> index]} {
    fail "slice instance [$inst getName] has no index"
  }
  set column [expr {$index % 4}]
  set x [expr {$strip + $column * $column_pitch}]
  if {$index < 4} {
    set y [expr {$south_band + $row_pitch}]
    set orientation [expr {$column < 2 ? "R0" : "MY"}]
  } else {
    set y $south_band
    set orientation [expr {$column < 2 ? "MX" : "R180"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# place_macro moves each slice onto the pin tracks, so the channels are
# measured from the result.
proc slice_box {index} {
  set box [[[ord::get_db_block] findInst u_slice$index] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set channels {}
for {set column 0} {$column < 3} {incr column} {
  lappend channels [expr {[lindex [slice_box [expr {$column + 1}]] 0] - [lindex [slice_box $column] 2]}]
}
lappend channels [expr {[lindex [slice_box 0] 1] - [lindex [slice_box 4] 3]}]
foreach channel $channels {
  if {$channel > $channel_limit + 1e-6 || $channel < 0} {
    fail [format "a channel of %.3f um breaks the %.1f um limit" $channel $channel_limit]
  }
}
set axis [expr {([lindex [slice_box 1] 2] + [lindex [slice_box 2] 0]) / 2.0}]

# The channel between the rows keeps rows only on the axis, beside each
# slice clock pin and at islands every 60 um along its length, for the
# clock branches and the nets between the strip and the gate control.
# With rows along its length, it drew the profile table and about 500
# repeaters of the strip's wires to the slices, whose straight-line routes
# run along it, and its mouth at the strip asked for 15 times its tracks.
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
set windows [list [list [expr {$axis - $axis_window}] [expr {$axis + $axis_window}]]]
foreach index {0 1 2 3} {
  set x [um [lindex [[[$block findInst u_slice$index] findITerm clk_core] getAvgXY] 1]]
  lappend windows [list [expr {$x - $pin_window}] [expr {$x + $pin_window}]]
}
foreach side {-1 1} {
  for {set island [expr {$axis + $side * $island_pitch}]} {$island > $strip && $island < $die_width} \
      {set island [expr {$island + $side * $island_pitch}]} {
    lappend windows [list [expr {$island - $pin_window}] [expr {$island + $pin_window}]]
  }
}
set merged {}
foreach window [lsort -real -index 0 $windows] {
  lassign $window x0 x1
  if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
  } else {
    lappend merged [list $x0 $x1]
  }
}
set windows $merged

set channel_y0 [lindex [slice_box 4] 3]
set channel_y1 [lindex [slice_box 0] 1]
set site_width [um [$site getWidth]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $channel_y0 || [um [$box yMax]] > $channel_y1} {
    continue
  }
  set name   [$row getName]
  set y      [$box yMin]
  set orient [$row getOrient]
  set row_x0 [um [$box xMin]]
  set row_x1 [um [$box xMax]]
  odb::dbRow_destroy $row
  foreach window $windows {
    set x0 [expr {ceil((max([lindex $window 0], $row_x0) - $row_x0) / $site_width) * $site_width + $row_x0}]
    set x1 [expr {min([lindex $window 1], $row_x1)}]
    set sites [expr {int(floor(($x1 - $x0) / $site_width + 1e-6))}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_[llength [$block getRows]] $site [dbu $x0] $y $orient HORIZONTAL \
        $sites [dbu $site_width]
    }
  }
}

# ============================================================================
# Rows and taps
# ============================================================================
# Rows fill the bands, the strip and every channel. The column channels carry
# the nets between the bands, the south row's scan chains and the clock
# spine, and their repeaters need the rows there.
set tap_master [lindex [read_list $tech/tap_cells.txt] 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $row_min_width

# ============================================================================
# Ports
# ============================================================================
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Places ports one after another along an edge, taking the layers in turn
proc place_edge_pins {ports edge layers start step} {
  set position $start
  for {set i 0} {$i < [llength $ports]} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    if {$edge eq "west"} {
      set location [list 0 $position]
    } else {
      set location [list $position $::die_height]
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc centred_start {ports centre step} {
  return [expr {$centre - ([llength $ports] - 1) * $step / 2.0}]
}

# West edge: ingress above egress, both near the middle of the strip so that
# its stages reach the two bands alike. Neighbouring bits alternate between
# M4 and M6, so that each layer has a pin on every fourth M4 track and every
# third M6 track.
set ingress_ports [ports_matching {ing_valid ing_ready ing_meta* ing_data*}]
set egress_ports  [ports_matching {egr_valid egr_ready egr_meta* egr_data*}]
set ingress_centre [expr {$die_height * (0.5 + $west_offset)}]
set egress_centre  [expr {$die_height * (0.5 - $west_offset)}]
foreach {ports centre} [list $ingress_ports $ingress_centre $egress_ports $egress_centre] {
  place_edge_pins $ports west $west_layers [centred_start $ports $centre $west_step] $west_step
}

# North edge: the clock above the array's axis with reset and scan enable
# beside it, commands to its west and notifications to its east. APB sits at
# the west end, near the profile table that the ingress stage reads.
place_edge_pins clk_core north $north_layer $axis $north_step
place_edge_pins rst_core_n north $north_layer [expr {$axis - 2.0}] $north_step
place_edge_pins scan_en north $north_layer [expr {$axis + 2.0}] $north_step

set command_ports      [ports_matching {cmd_valid cmd_ready cmd_data*}]
set notification_ports [ports_matching {ddn_valid ddn_ready ddn_data*}]
set command_start [expr {$axis - $middle_gap - ([llength $command_ports] - 1) * $north_step}]
place_edge_pins $command_ports north $north_layer $command_start $north_step
place_edge_pins $notification_ports north $north_layer [expr {$axis + $middle_gap}] $north_step

set apb_ports [ports_matching {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_p*}]
place_edge_pins $apb_ports north $north_layer $apb_start $north_step

# Scan pairs by column: the chains of both slices of the column and a
# quarter of the top's own chains, centred over the column. The chains of a
# south-row slice reach their pins up a channel beside the column.
set slice_chains 0
foreach mterm [$slice_master getMTerms] {
  if {[string match scan_in* [$mterm getName]]} {
    incr slice_chains
  }
}
set chains [llength [ports_matching {scan_in*}]]
set top_chains [expr {$chains - 8 * $slice_chains}]
if {$top_chains < 4 || $top_chains % 4 != 0} {
  fail "the top has $top_chains chains of its own, not a multiple of four"
}
set top_per_column [expr {$top_chains / 4}]

for {set column 0} {$column < 4} {incr column} {
  set ports {}
  foreach index [list $column [expr {$column + 4}]] {
    for {set chain 0} {$chain < $slice_chains} {incr chain} {
      set bit [expr {$index * $slice_chains + $chain}]
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  for {set chain 0} {$chain < $top_per_column} {incr chain} {
    set bit [expr {8 * $slice_chains + $column * $top_per_column + $chain}]
    lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set centre [expr {([lindex [slice_box $column] 0] + [lindex [slice_box $column] 2]) / 2.0}]
  place_edge_pins $ports north $north_layer [centred_start $ports $centre $north_step] $north_step
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}

# ============================================================================
# Outline report
# ============================================================================
set outline [open $build/2_floorplan.outline w]
puts $outline [format "%-22s %12.3f" die_width_um $die_width]
puts $outline [format "%-22s %12.3f" die_height_um $die_height]
puts $outline [format "%-22s %12.1f" die_area_um2 [expr {$die_width * $die_height}]]
puts $outline [format "%-22s %12.4f" aspect_ratio [expr {$die_width / $die_height}]]
puts $outline [format "%-22s %12.3f" slice_width_um $slice_width]
puts $outline [format "%-22s %12.3f" slice_height_um $slice_height]
puts $outline [format "%-22s %12.3f" strip_width_um $strip]
puts $outline [format "%-22s %12.3f" north_band_um $north_band]
puts $outline [format "%-22s %12.3f" south_band_um $south_band]
puts $outline [format "%-22s %12.3f" axis_um $axis]
foreach name {west_channel_um middle_channel_um east_channel_um row_channel_um} channel $channels {
  puts $outline [format "%-22s %12.3f" $name $channel]
}
for {set index 0} {$index < 8} {incr index} {
  lassign [slice_box $index] lx ly
  puts $outline [format "%-22s %12.3f %9.3f  %s" u_slice$index $lx $ly \
    [[$block findInst u_slice$index] getOrient]]
}
close $outline

save_stage 2_floorplan
