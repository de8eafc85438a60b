# ----------------------------------------------------------------------------
# layout_figures.tcl : utilization, outline, channels and SLVT share
# ----------------------------------------------------------------------------

source checks/layout_views.tcl
source $tech/vt.tcl

set floorplan_def $build/2_floorplan.def
set final_def     $::env(FINAL_DEF)

# ============================================================================
# Targets of the specification
# ============================================================================
set targets [dict create \
  dbe_slice [dict create utilization 0.53 aspect 1.2 channel {}] \
  dbe_top   [dict create utilization {}   aspect 2.0 channel 12.0]]
set tolerance 0.01
if {![dict exists $targets $level]} {
  fail "no targets for level $level"
}

set lines {}
set misses 0
proc figure {name value target ok} {
  global lines misses
  lappend lines [format "%-26s %-30s %-14s %s" $name $value $target [expr {$ok ? "pass" : "MISS"}]]
  if {!$ok} {
    incr misses
  }
}

proc within {value target} {
  return [expr {abs($value - $target) <= $::tolerance * $target}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Standard cells without taps, end caps and fill, and macros. At the top
# the slices are left out, and the core area is taken without them.
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [$master getName] eq "dbe_slice"} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc free_core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dbe_slice"} {
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - [um $dx] * [um $dy]}]
      }
    }
  }
  return $area
}

proc outline {} {
  set block [ord::get_db_block]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  return [list [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] \
    [$die xMin] [$die yMin] [$core xMin] [$core yMin]]
}

# ============================================================================
# Floorplan
# ============================================================================
read_layout $floorplan_def
set start_outline [outline]
set starting [expr {[cell_area] / [free_core_area]}]
set target [dict get $targets $level utilization]
if {$target ne ""} {
  figure "starting utilization" [format "%.3f" $starting] [format "%.2f" $target] [within $starting $target]
} else {
  figure "starting utilization" [format "%.3f" $starting] "" 1
}

# ============================================================================
# Final database
# ============================================================================
read_layout $final_def
set final_outline [outline]
lassign $final_outline width height
set aspect [expr {$width / $height}]
set target [dict get $targets $level aspect]
figure "aspect ratio" [format "%.3f:1 (%.3f x %.3f)" $aspect $width $height] [format "%.1f:1" $target] \
  [within $aspect $target]
figure "outline since floorplan" [expr {$final_outline eq $start_outline ? "unchanged" : "changed"}] \
  unchanged [expr {$final_outline eq $start_outline}]
figure "utilization at the end" [format "%.3f" [expr {[cell_area] / [free_core_area]}]] "" 1

# Channels lie between neighbours of a row of slices and of a column
set limit [dict get $targets $level channel]
if {$limit ne ""} {
  set rows [dict create]
  set columns [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dbe_slice"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
      dict lappend columns [$box xMin] [list [$box yMin] [$box yMax]]
    }
  }
  set widths {}
  foreach lines_of [list $rows $columns] {
    dict for {key spans} $lines_of {
      set spans [lsort -integer -index 0 $spans]
      for {set i 1} {$i < [llength $spans]} {incr i} {
        lappend widths [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
      }
    }
  }
  set slices [tcl::mathop::+ {*}[lmap {key spans} $rows {llength $spans}]]
  set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0.0}]
  figure "channels" [format "%d slices, %d channels" $slices [llength $widths]] "8 slices, 10" \
    [expr {$slices == 8 && [llength $widths] == 10}]
  figure "widest channel" [format "%.3f um" $widest] [format "<= %.1f um" $limit] \
    [expr {[llength $widths] > 0 && $widest <= $limit + 1e-6}]
}

set census [vt_census]
set share [dict get $census slvt_share]
figure "SLVT share" [format "%.3f (%d of %d)" $share [dict get $census SL] [dict get $census total]] \
  [format "<= %.2f" $slvt_share_limit] [expr {[dict get $census total] > 0 && $share <= $slvt_share_limit}]

# ============================================================================
# Verdict
# ============================================================================
set header [format "%-26s %-30s %-14s %s" figure value target state]
set report [open $checks/layout_figures.txt w]
puts $report "floorplan $floorplan_def\nfinal     $final_def\n"
puts $report $header
puts $report [join $lines \n]
close $report
puts "\n$header\n[join $lines \n]\n"
if {$misses > 0} {
  puts "layout_figures: $misses targets missed in $final_def"
  exit 1
}
puts "layout_figures: all targets met in $final_def"
