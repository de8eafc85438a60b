# ----------------------------------------------------------------------------
# handoff_lef.tcl : engine LEF against the routed layout
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set lef    $::env(HANDOFF_LEF)
set def    $::env(HANDOFF_DEF)
set report $::env(HANDOFF_REPORT)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

foreach path [list $lef $def $::env(HANDOFF_SLICE_LEF)] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs [list $::env(HANDOFF_SLICE_LEF) $lef]] {
  read_lef $path
}
read_def $def

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster dbe_top]
if {$master eq "NULL"} {
  fail "$lef holds no dbe_top"
}
set failures {}
set out [open $report w]

# ============================================================================
# Outline
# ============================================================================
set die [$block getDieArea]
set width  [$master getWidth]
set height [$master getHeight]
puts $out "outline      [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"
if {$width != [$die dx] || $height != [$die dy]} {
  lappend failures "outline [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, layout [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] um"
}

# ============================================================================
# Signal pins
# ============================================================================
# Each port keeps the layer and the shape that it has in the layout, and
# touches an edge of the outline.
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "$name has no pin"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $found]} {
    lappend failures "$name: [lsort $found] in the LEF, [lsort $expected] in the layout"
    continue
  }
  foreach shape $found {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} {
      lappend failures "$name: $layer shape off the edge"
    }
  }
}
set pins [llength [$master getMTerms]]
puts $out "signal pins  $signals in the layout, [expr {$pins - 2}] in the LEF"
if {$pins != $signals + 2} {
  lappend failures "$pins pins in the LEF for $signals signal ports and two supplies"
}

# ============================================================================
# Supply pins
# ============================================================================
# The supplies are pins on the M8 and M9 straps alone, one shape a strap.
foreach name {VDD VSS} type {POWER GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "$name has no pin"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    lappend failures "$name is [$mterm getSigType], not $type"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
        dict incr straps [[$wire getTechLayer] getName]
      }
    }
  }
  puts $out "$name          pins [lsort -stride 2 $layers], straps in the layout [lsort -stride 2 $straps]"
  if {[lsort -stride 2 $layers] ne [lsort -stride 2 $straps]} {
    lappend failures "$name pins [lsort -stride 2 $layers] against straps [lsort -stride 2 $straps]"
  }
}

# ============================================================================
# Obstructions
# ============================================================================
# M1 to M7 are blocked over the whole outline, and M8 and M9 not at all.
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  dict lappend blocked $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set whole 0
  foreach box [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
      set whole 1
      set overhang [expr {max(-$x0, -$y0, $x1 - $width, $y1 - $height) / 1000.0}]
    }
  }
  if {!$whole} {
    lappend failures "$layer is not blocked over the whole outline"
  }
}
foreach layer {M8 M9} {
  if {[dict exists $blocked $layer]} {
    lappend failures "$layer is blocked"
  }
}
puts $out "obstructions [lsort [dict keys $blocked]], at most $overhang um past the outline"

# ============================================================================
# Verdict
# ============================================================================
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out [expr {[llength $failures] ? "lef FAIL" : "lef PASS"}]
close $out
if {[llength $failures]} {
  exit 1
}
