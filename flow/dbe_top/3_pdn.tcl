# ----------------------------------------------------------------------------
# 3_pdn.tcl : engine power grid and bump feed points
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/dbe_top/settings.tcl

open_stage 2_floorplan
connect_supplies

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Core grid
# ============================================================================
# Rails, M5 and M6 feed the cells of the bands, the strip and the channels.
# M7, M8 and M9 run over the whole die, M7 across the slices' M6 straps. Each via array
# above M6 gets a cut pitch, because the default arrays break the V6, V7 and
# V8 spacing rules.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ============================================================================
# Slice grid
# ============================================================================
# The slices carry their supply on M6 straps. Over a slice M7 carries power
# only, in pairs of both rails every 2.7 um. The drop check feeds each slice
# strap at its middle, on the slice's vertical centre line, so the strap's own
# resistance from there to the nearest M7 crossing of its net adds to the
# drop: 1.145 um of M6 to the nearest VDD strap gave 4.5 mV on u_slice3. The
# rail whose bump column lies further from a slice's centre line gets the
# strap on that line, and the other rail the strap beside it. The current of
# the centre line then spreads along the slice strap to the next M7 crossings
# of its net, and along M8 to the bump columns: with pairs every 5.4 um and
# M8 and M9 straps 1.7 um wide, u_slice6 dropped 10.1 mV on VSS, 21.3 um from
# its bump column; pairs every 2.7 um and straps 1.98 um wide, within the
# 2 um that the kit allows on M8 and M9, took it to 8.5 mV.
set slice_width [expr {double([[[ord::get_db] findMaster dbe_slice] getWidth]) / $dbu}]
set centre      [expr {$slice_width / 2.0}]
set pair_step   [expr {$m7_width + $slice_m7_spacing}]

set centred {VDD {} VSS {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbe_slice"} {
    continue
  }
  set line [expr {[lindex [$inst getLocation] 0] / double($dbu) + $centre}]
  set reach {}
  foreach origin [list $vdd_bump_origin $vss_bump_origin] {
    set column [expr {$origin + $bump_pitch * round(($line - $origin) / $bump_pitch)}]
    lappend reach [expr {abs($line - $column)}]
  }
  dict lappend centred [expr {[lindex $reach 0] >= [lindex $reach 1] ? "VDD" : "VSS"}] [$inst getName]
}

dict for {net instances} $centred {
  if {![llength $instances]} {
    continue
  }
  set first  [expr {$net eq "VDD" ? $centre : $centre - $pair_step}]
  set offset [expr {$first - $slice_m7_pitch * floor($first / $slice_m7_pitch)}]
  puts "slice grid: $net on the centre line of [join $instances {, }]"

  define_pdn_grid -name slices_$net -macro -instances $instances -voltage_domains CORE -starts_with POWER
  add_pdn_stripe -grid slices_$net -layer M7 -width $m7_width -spacing $slice_m7_spacing \
    -pitch $slice_m7_pitch -offset $offset
  add_pdn_connect -grid slices_$net -layers {M6 M7} -cut_pitch $v6_cut_pitch
  add_pdn_connect -grid slices_$net -layers {M7 M8} -cut_pitch $v7_cut_pitch
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Signal keep-out over the slices
# ============================================================================
# The slices block M1 to M6 themselves. M7 over them carries only the top's
# straps, so no signal of the top runs where it could take no repeater.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbe_slice"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ============================================================================
# Bump feed points
# ============================================================================
# A bump feeds the M9 straps of its rail that pass under its pad, at points
# every 2 um along each strap, so that the pad's whole length feeds it. The list goes to the sign-off configuration as
# the grid's sources.
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}]
    }
  }
  return [lsort -real -unique $centres]
}

set sources [open $build/power_sources.toml w]
puts $sources "# [string repeat - 76]"
puts $sources "# dbe_top.power.toml : bump feed points of the engine's grid"
puts $sources "# [string repeat - 76]"
puts $sources "# Generated by flow/dbe_top/3_pdn.tcl; copy the build's power_sources.toml."
puts $sources ""
puts $sources "\[power\]"
set counts {}
foreach net {VDD VSS} origin [list $vdd_bump_origin $vss_bump_origin] {
  set straps [strap_centres $net M9]
  set points {}
  set bumps 0
  for {set x $origin} {$x + $bump_pad / 2.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $origin} {$y + $bump_pad / 2.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      incr bumps
      set fed 0
      foreach strap $straps {
        if {abs($strap - $x) > ($bump_pad - $m9_width) / 2.0} {
          continue
        }
        for {set offset [expr {-$bump_pad / 2.0 + $feed_step / 2.0}]} {$offset < $bump_pad / 2.0} \
            {set offset [expr {$offset + $feed_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
        incr fed
      }
      if {$fed == 0} {
        fail [format "the %s bump at %.1f %.1f has no M9 strap under it" $net $x $y]
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  lappend counts $net $bumps [llength $points]
}
close $sources

foreach {net bumps points} $counts {
  puts [format "%s: %d bumps, %d feed points" $net $bumps $points]
}

save_stage 3_pdn
