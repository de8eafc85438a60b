# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed level against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set def   $::env(CHECK_DEF)
set tech  build/tech
if {[info exists ::env(TECH)]} {
  set tech $::env(TECH)
}

# ============================================================================
# Targets of the specification
# ============================================================================
set targets [dict create \
  dbe_slice [dict create utilization 0.53 aspect 1.2 top_layer M6 routing routing_partition.tcl channel {}] \
  dbe_top   [dict create utilization {}   aspect 2.0 top_layer M7 routing routing_top.tcl channel 12.0]]
set chain_limit 300
set tolerance   0.01

set results {}
set misses 0
proc result {name ok text} {
  global results misses
  lappend results [format "%-28s %-5s %s" $name [expr {$ok ? "pass" : "MISS"}] $text]
  if {!$ok} {
    incr misses
  }
}

proc within {value target} {
  return [expr {abs($value - $target) <= $::tolerance * $target}]
}

# ============================================================================
# Design
# ============================================================================
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "dbe_top"} {
  read_lef build/dbe_slice/dbe_slice.lef
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]

source flow/$level/settings.tcl

# ============================================================================
# Outline
# ============================================================================
set aspect [expr {$die_width / $die_height}]
set aspect_target [dict get $targets $level aspect]
result aspect [expr {[within $aspect $aspect_target] && [within $aspect_ratio $aspect_target]}] \
  [format "die %.3f x %.3f um, %.3f:1, setting %.2f, target %.2f" \
    $die_width $die_height $aspect $aspect_ratio $aspect_target]

# The die-area goal is the one in the level's locked limits
set limits [open signoff/$level.limits.toml]
set area_goal ""
regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} [read $limits] -> area_goal
close $limits
set die_area [expr {$die_width * $die_height}]
result die_area [expr {$area_goal ne "" && $die_area <= $area_goal}] \
  [format "%.0f um2, goal %s um2" $die_area [expr {$area_goal eq "" ? "missing" : $area_goal}]]

# The starting utilization counts the synthesized cells, read from the
# synthesis statistics, with the macros of the placed design.
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization_target [dict get $targets $level utilization]
if {$utilization_target ne ""} {
  set stat [open $build/1_synth.stat]
  regexp -line {^cell_area_um2\s+([0-9.]+)} [read $stat] -> synth_area
  close $stat
  set starting [expr {($synth_area + $macro_area) / $core_area}]
  result utilization [expr {[within $starting $utilization_target] && [within $utilization $utilization_target]}] \
    [format "starting %.3f, placed %.3f, setting %.2f, target %.2f" $starting \
      [expr {($cell_area + $macro_area) / $core_area}] $utilization $utilization_target]
}

# ============================================================================
# Halos
# ============================================================================
# No row and no cell may come closer to a macro than the halo. The top keeps
# its rows the row halo away from the slices.
if {$level eq "dbe_top"} {
  set macro_halo $row_halo
}
set rows [$block getRows]
set intruders 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo + 1}]
  set ly [expr {[$box yMin] - $halo + 1}]
  set ux [expr {[$box xMax] + $halo - 1}]
  set uy [expr {[$box yMax] + $halo - 1}]
  foreach row $rows {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $ux && $lx < [$rbox xMax] && [$rbox yMin] < $uy && $ly < [$rbox yMax]} {
      incr intruders
    }
  }
}
result halos [expr {$macro_halo > 0 && $intruders == 0 && [llength $macros] > 0}] \
  [format "%d macros, halo %.2f um, %d rows inside a halo" [llength $macros] $macro_halo $intruders]

# ============================================================================
# Channels between slices
# ============================================================================
# A channel lies between two slices that face each other across a gap with
# no third slice in it.
proc facing {a b axis} {
  set abox [$a getBBox]
  set bbox [$b getBBox]
  if {$axis eq "x"} {
    return [expr {[$bbox xMin] >= [$abox xMax] && [$bbox yMin] < [$abox yMax] && [$abox yMin] < [$bbox yMax]}]
  }
  return [expr {[$bbox yMin] >= [$abox yMax] && [$bbox xMin] < [$abox xMax] && [$abox xMin] < [$bbox xMax]}]
}

proc gap {a b axis} {
  if {$axis eq "x"} {
    return [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
  }
  return [um [expr {[[$b getBBox] yMin] - [[$a getBBox] yMax]}]]
}

set channel_limit [dict get $targets $level channel]
if {$channel_limit ne ""} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "dbe_slice"} {
      lappend slices $inst
    }
  }
  set channels 0
  set widest 0.0
  set faults {}
  foreach axis {x y} {
    foreach a $slices {
      foreach b $slices {
        if {$a eq $b || ![facing $a $b $axis]} {
          continue
        }
        set inside 0
        foreach c $slices {
          if {$c ne $a && $c ne $b && [facing $a $c $axis] && [facing $c $b $axis]} {
            set inside 1
          }
        }
        if {$inside} {
          continue
        }
        set width [gap $a $b $axis]
        incr channels
        set widest [expr {max($widest, $width)}]
        if {$width > $channel_limit + 1e-6} {
          lappend faults [format "%s to %s %.3f um" [$a getName] [$b getName] $width]
        }
      }
    }
  }
  # Four columns and two rows have three channels in each row and one in
  # each column
  result channels [expr {[llength $slices] == 8 && $channels == 10 && [llength $faults] == 0}] \
    [format "%d slices, %d channels, widest %.3f um, limit %.1f um %s" \
      [llength $slices] $channels $widest $channel_limit [lrange $faults 0 3]]
}

# ============================================================================
# Pin sides
# ============================================================================
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      }
    }
  }
  set wanted north
  if {$level eq "dbe_top" && ([string match ing_* $name] || [string match egr_* $name])} {
    set wanted west
  }
  if {$level eq "dbe_slice" && $name in {clk_core busy}} {
    set wanted south
  }
  incr pins
  if {$side ne $wanted} {
    lappend wrong "$name ($side)"
  }
}
result pin_sides [expr {[llength $wrong] == 0 && $pins > 0}] \
  "$pins pins, [llength $wrong] on a wrong edge [lrange $wrong 0 4]"

# The top's clock enters over the middle column channel, the axis of the
# slice array
if {$level eq "dbe_top"} {
  set columns [lsort -integer -unique [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "dbe_slice" ? [[$inst getBBox] xMin] : -1}}]]
  set columns [lrange $columns end-3 end]
  set west_edge 0
  set east_edge 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] == [lindex $columns 1]} {
      set west_edge [$box xMax]
    }
  }
  set east_edge [lindex $columns 2]
  set clock_box [[$block findBTerm clk_core] getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  result clock_pin [expr {$clock_x > $west_edge && $clock_x < $east_edge}] \
    [format "clk_core at x %.3f um, middle channel %.3f to %.3f um" [um $clock_x] [um $west_edge] [um $east_edge]]
}

# ============================================================================
# Macro orientation
# ============================================================================
# Slice: page and regfile pairs mirror each other about the vertical axis,
# with their pin edges facing, upright or both upside down.
# Top: the north row faces north and the south row is mirrored about the x
# axis, each with its east columns mirrored about the y axis.
proc by_x {insts} {
  set pairs [lmap inst $insts {list [[$inst getBBox] xMin] $inst}]
  return [lmap pair [lsort -integer -index 0 $pairs] {lindex $pair 1}]
}

set faults {}
if {$level eq "dbe_slice"} {
  foreach master {fakeram_256x128 fakeregfile_128x64} {
    set group [by_x [lsearch -all -inline -glob [lmap inst $macros {
      expr {[[$inst getMaster] getName] eq $master ? $inst : ""}}] ?*]]
    for {set i 0} {$i + 1 < [llength $group]} {incr i 2} {
      set west [lindex $group $i]
      set east [lindex $group [expr {$i + 1}]]
      set orients [list [$west getOrient] [$east getOrient]]
      if {$orients ni {{MY R0} {R180 MX}}} {
        lappend faults "[$west getName] [$west getOrient] / [$east getName] [$east getOrient]"
      } elseif {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
        lappend faults "[$west getName] and [$east getName] share no channel"
      }
    }
  }
} else {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set equator [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "dbe_slice"} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
    if {([$box yMin] + [$box yMax]) / 2 > $equator} {
      set wanted [expr {$west ? "R0" : "MY"}]
    } else {
      set wanted [expr {$west ? "MX" : "R180"}]
    }
    if {[$inst getOrient] ne $wanted} {
      lappend faults "[$inst getName] [$inst getOrient], expected $wanted"
    }
  }
}
result macro_orientation [expr {[llength $faults] == 0}] \
  "[llength $faults] faults [lrange $faults 0 3]"

# ============================================================================
# Scan chains
# ============================================================================
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

# Clock domain: the port at the root of the clock pin, through buffers,
# inverters and clock gates
proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind eq "port"} {
      return $what
    }
    if {$kind eq ""} {
      return "undriven"
    }
    set cell [$what getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return "cell [$cell getName]"
    }
    set net [$next getNet]
  }
  return "unknown"
}

set synchronizer_flops [read_list $tech/synchronizer_flops.txt]
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]}]
}

# First stage of a synchronizer: an asynchronous-clear flop, or a flop whose
# data come from a register of another clock domain
proc first_stage {inst} {
  if {[[$inst getMaster] getName] in $::synchronizer_flops} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [driver_of $net] kind what
    if {$kind ne "pin"} {
      return 0
    }
    set cell [$what getInst]
    if {[is_register $cell]} {
      return [expr {[domain_of $cell] ne [domain_of $inst]}]
    }
    set next [$cell findITerm A]
    if {$next eq "NULL" || [llength [$cell getITerms]] > 4} {
      return 0
    }
    set net [$next getNet]
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    incr scan_flops
  }
}

# The next stop of a chain from a net, through buffers and inverters that
# repair may have put into it: a scan flop or a scan output.
proc next_stop {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 16} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [$inst findITerm Y] ne "NULL"
        && [llength [$inst getITerms]] <= 4} {
      set stop [next_stop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$stop ne ""} {
        return $stop
      }
    }
  }
  return ""
}

# A scan input of the top that reaches a hardened block, through repair
# buffers alone, starts a chain of the block
proc block_chain {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      return 1
    }
    if {$depth < 16 && [[$iterm getMTerm] getName] eq "A" && [$inst findITerm Y] ne "NULL"
        && [llength [$inst getITerms]] <= 4 && [block_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

set chains 0
set chained 0
set faults {}
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {[block_chain $net 0]} {
    continue
  }
  set length 0
  set domains {}
  set last ""
  set stop ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set stop [next_stop $net 0]
    lassign $stop kind what
    if {$kind ne "flop"} {
      break
    }
    incr length
    lappend domains [domain_of $what]
    set last $what
    set net [[$what findITerm QN] getNet]
  }
  incr chains
  incr chained $length
  set longest [expr {max($longest, $length)}]
  set domains [lsort -unique $domains]
  if {$stop ne [list port "scan_out\[$index\]"]} {
    lappend faults "chain $index ends at {$stop}"
  }
  if {$length > $chain_limit} {
    lappend faults "chain $index holds $length flops"
  }
  if {[llength $domains] > 1} {
    lappend faults "chain $index crosses clocks $domains"
  }
  if {$last ne "" && [first_stage $last]} {
    lappend faults "chain $index ends on synchronizer stage [$last getName]"
  }
}

# The chain count is the package's
set package [open $::env(PACKAGE)]
set text [read $package]
close $package
if {$level eq "dbe_slice"} {
  regexp {SLICE_SCAN_CHAINS\s*=\s*([0-9]+)} $text -> declared
} else {
  regexp {TOP_SCAN_CHAINS\s*=\s*([0-9]+)} $text -> declared
}
if {$chains != $declared} {
  lappend faults "$chains chains, the package declares $declared"
}
if {$chained != $scan_flops} {
  lappend faults "$chained of $scan_flops scan flops on chains"
}
if {$chain_limit > 300} {
  lappend faults "the flow allows $chain_limit flops a chain"
}
result scan_chains [expr {[llength $faults] == 0 && $chains > 0}] \
  "$chains chains, $chained flops, longest $longest; [lrange $faults 0 3]"

# ============================================================================
# Top scan ports and wires
# ============================================================================
# The scan pairs of a slice sit over its own column. On a routed layout no
# signal wire of the top may cross a slice, and the scan wires of a
# south-row slice stay within its column and the channels or strip beside it.
proc column_span {inst} {
  set box [$inst getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  set wide_lx [$::die xMin]
  set wide_ux [$::die xMax]
  foreach other $::slice_insts {
    set obox [$other getBBox]
    if {[$obox xMax] <= $lx} {
      set wide_lx [expr {max($wide_lx, [$obox xMax])}]
    }
    if {[$obox xMin] >= $ux} {
      set wide_ux [expr {min($wide_ux, [$obox xMin])}]
    }
  }
  return [list $lx $ux $wide_lx $wide_ux]
}

if {$level eq "dbe_top"} {
  set slice_insts [lsearch -all -inline -glob [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "dbe_slice" ? $inst : ""}}] ?*]
  set package [open $::env(PACKAGE)]
  regexp {SLICE_SCAN_CHAINS\s*=\s*([0-9]+)} [read $package] -> slice_chain_count
  close $package

  set faults {}
  set checked 0
  foreach inst $slice_insts {
    regexp {u_slice([0-7])$} [$inst getName] -> index
    lassign [column_span $inst] lx ux
    for {set chain 0} {$chain < $slice_chain_count} {incr chain} {
      set bit [expr {$index * $slice_chain_count + $chain}]
      foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
        set box [[$block findBTerm $port] getBBox]
        incr checked
        if {[$box xMin] < $lx || [$box xMax] > $ux} {
          lappend faults "$port not over [$inst getName]"
        }
      }
    }
  }
  result scan_ports [expr {$checked > 0 && [llength $faults] == 0}] \
    "$checked slice scan ports, [llength $faults] off their column [lrange $faults 0 2]"

  if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
    if {[catch {exec python3 flow/check_wires.py $def build/dbe_slice/dbe_slice.lef} lines]} {
      result routed_wires 0 "the wire check did not run: [lindex [split $lines \n] end]"
    } else {
      foreach line [split $lines \n] {
        if {[regexp {^(\S+) (pass|MISS) (.*)$} $line -> name state text]} {
          result $name [expr {$state eq "pass"}] $text
        }
      }
    }
  }
}

# ============================================================================
# Routing layers
# ============================================================================
set top_layer [dict get $targets $level top_layer]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

set setting [open $tech/[dict get $targets $level routing]]
set ok [regexp -- {-signal\s+M[0-9]+-(M[0-9]+)} [read $setting] -> flow_top]
close $setting

set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
set flow_level [expr {$ok ? [[[ord::get_db_tech] findLayer $flow_top] getRoutingLevel] : 99}]
result routing_layers [expr {$ok && $flow_level <= $top_level && [llength $high] == 0}] \
  "signals set to $flow_top, [llength $high] pins above $top_layer"

# ============================================================================
# Verdict
# ============================================================================
puts ""
puts [format "%-28s %-5s %s" check state figures]
foreach line $results {
  puts $line
}
puts ""
if {$misses > 0} {
  puts "check_floorplan: $misses targets missed in $def"
  exit 1
}
puts "check_floorplan: all targets met in $def"
