# ----------------------------------------------------------------------------
# eco.tcl : clock padding, slew mending and port paths on the routed layout
# ----------------------------------------------------------------------------

# ============================================================================
# Clock padding
# ============================================================================
# The tree builder balances the top's registers against the registers inside
# the slices, mostly with chains of single buffers. On top-final-16 it left
# the latest top register at 598.7 ps at SS against the specification's
# 595 ps, 17.7 ps after the latest slice register, behind chains of up to
# nine such buffers. A buffer of such a chain whose sinks are all top
# registers is taken out where one of them arrives after the target, so long
# as none comes before the floor; its wires are routed again.

# Late arrival of a rise at a pin, in ps
proc late_rise {pin} {
  with_output_to_variable text { report_corner_arrival ss $pin 3 }
  if {[regexp {\(clk_core \^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Distance between two cells, in microns
proc span {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock input or output of a buffer or clock gate
proc buffer_pin {inst io} {
  if {$io eq "in" && [is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {$io eq "in" && [$iterm isInputSignal]} { return $iterm }
    if {$io eq "out" && [$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Register clock pins below a buffer, or {} if anything but buffers and
# registers hangs there
proc pure_sinks {inst registers} {
  set sinks {}
  set stack [list $inst]
  while {[llength $stack] > 0} {
    set stack [lassign $stack buffer]
    foreach iterm [loads [[buffer_pin $buffer out] getNet]] {
      set load [$iterm getInst]
      set name [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $registers $name]} {
        lappend sinks $name
      } elseif {[is_buffer $load] || ([is_clock_gate $load] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend stack $load
      } else {
        return {}
      }
    }
  }
  return $sinks
}

proc trim_clock_padding {target floor span} {
  set block [ord::get_db_block]
  # Times count from the clock's edge at its port, which has no latency
  # of its own in the constraints
  set registers [dict create]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set late [late_rise $pin]
    if {$late ne ""} {
      dict set registers [get_full_name $pin] $late
    }
  }
  if {[dict size $registers] == 0} {
    fail "no clk_core arrival at any top register"
  }
  set late_sinks [lsort -real -decreasing -stride 2 -index 1 [dict filter $registers script {name time} {expr {$time > $target}}]]
  puts [format "clock padding: %d top registers, %d after %.1f ps, latest %.1f ps" \
    [dict size $registers] [expr {[llength $late_sinks] / 2}] $target [tcl::mathfunc::max {*}[dict values $registers]]]

  set removed [dict create]
  set below [dict create]
  foreach {name time} $late_sinks {
    if {[dict get $registers $name] <= $target} {
      continue
    }
    # Up from the sink to the first buffer of a chain not yet taken out
    # that passes the floor
    set inst [$block findInst [file dirname $name]]
    set net [[$inst findITerm [file tail $name]] getNet]
    set found 0
    while {!$found} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || !([is_buffer [$driver getInst]] || [is_clock_gate [$driver getInst]])} {
        set buffer NULL
        break
      }
      set buffer [$driver getInst]
      set input [[buffer_pin $buffer in] getNet]
      set upstream [$input getFirstOutput]
      if {[is_buffer $buffer] && ![dict exists $removed [$buffer getName]] && [llength [loads $net]] == 1 \
          && [llength [loads $input]] == 1 && $upstream ne "NULL" && [is_buffer [$upstream getInst]] \
          && ![dict exists $removed [[$upstream getInst] getName]] \
          && [lsearch -exact [dict values $removed] [$buffer getName]] < 0 \
          && [span $buffer [[lindex [loads $net] 0] getInst]] <= $span} {
        if {![dict exists $below [$buffer getName]]} {
          dict set below [$buffer getName] [pure_sinks $buffer $registers]
        }
        set sinks [dict get $below [$buffer getName]]
        set in_pin  "[$buffer getName]/[[[buffer_pin $buffer in] getMTerm] getName]"
        set out_pin "[$buffer getName]/[[[buffer_pin $buffer out] getMTerm] getName]"
        set late_out [late_rise [get_pins $out_pin]]
        set late_in  [late_rise [get_pins $in_pin]]
        if {[llength $sinks] > 0 && $late_out ne "" && $late_in ne ""} {
          set delay [expr {$late_out - $late_in}]
          set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {dict get $registers $sink}]]
          if {$earliest - $delay >= $floor} {
            set found 1
            break
          }
        }
      }
      set net $input
    }
    if {!$found} {
      continue
    }
    dict set removed [$buffer getName] [[$upstream getInst] getName]
    foreach sink $sinks {
      dict set registers $sink [expr {[dict get $registers $sink] - $delay}]
    }
    puts [format "clock padding: %s out, %.1f ps, %d registers, now %.1f to %.1f ps" [$buffer getName] \
      $delay [llength $sinks] [expr {$earliest - $delay}] [expr {$time - $delay}]]
  }
  set left [dict filter $registers script {name time} {expr {$time > $target}}]
  puts [format "clock padding: %d buffers to take out, %d top registers left after %.1f ps, latest %.1f ps" \
    [dict size $removed] [dict size $left] $target [tcl::mathfunc::max {*}[dict values $registers]]]
  if {[dict size $removed] == 0} {
    return
  }

  global_route -start_incremental
  set drivers [dict values $removed]
  remove_buffers {*}[dict keys $removed]
  foreach name $drivers {
    set net [[buffer_pin [$block findInst $name] out] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route
}

# ============================================================================
# Slew mending
# ============================================================================
# The routed repair undid each of its rounds that buffered the nets over the
# slew limit, for setup that the new buffers lost (152 to 172 ps on
# top-final-16), and left 14 pins over the limit on its own extraction, all
# long nets of the bands that global routing had read well under it. Each
# such net gets a stronger driver where its driver is a buffer, and else a
# buffer beside its driver; only those cells and the cells that give way to
# them move, and their nets are routed again.

# Pins over the given share of their slew limit, by the timer's report
proc slew_violators {share} {
  set limit [expr {$share * $::slew_limit}]
  set_max_transition $limit [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The next stronger buffer of the same threshold that is not barred
proc stronger_buffer {master} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\S+)$} $master -> size flavor]} {
    return ""
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0} {
    return ""
  }
  set barred [read_list $::tech/dont_use.txt]
  foreach next [lrange $sizes [expr {$index + 2}] end] {
    set name $next$flavor
    set free 1
    foreach pattern $barred {
      if {[string match $pattern $name]} {
        set free 0
      }
    }
    if {$free && [get_lib_cells -quiet */$name] ne ""} {
      return $name
    }
  }
  return ""
}

# Nets of the given cells, and of every cell that legalizing moved, lose their
# wires and are routed again; global routing must have been started
# incrementally before the cells changed
proc route_changes {before touched} {
  set block [ord::get_db_block]
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
      dict set touched $name 1
    }
  }
  set nets [dict create]
  foreach name [dict keys $touched] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "routed again: [dict size $nets] nets of [dict size $touched] cells"
  global_route -end_incremental
  detailed_route
}

proc cell_locations {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  return $before
}

proc mend_slew {share buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [slew_violators $share]
  set_max_transition $::slew_limit [current_design]
  puts "slew mending: [llength $pins] pins over [expr {round($share * 100)}]% of the limit"
  if {[llength $pins] == 0} {
    return 0
  }
  set before [cell_locations]
  global_route -start_incremental
  set touched [dict create]
  set done [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $done $net_name]} {
      continue
    }
    dict set done $net_name 1
    set dbnet [$block findNet $net_name]
    set driver [$dbnet getFirstOutput]
    set cell ""
    set held 0
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set held [$inst isDoNotTouch]
      if {!$held || [$dbnet getSigType] ne "CLOCK"} {
        set cell [stronger_buffer $master]
      }
    }
    if {$cell ne ""} {
      # A held port buffer stays held at its new strength
      $inst setDoNotTouch 0
      replace_cell [$inst getName] $cell
      $inst setDoNotTouch $held
      puts "slew mending: $net_name, [$inst getName] $master to $cell"
      dict set touched [$inst getName] 1
    } elseif {$held} {
      # No buffer can go after a held driver
      puts "slew mending: $net_name left, its driver [$inst getName] is held"
    } else {
      # A buffer beside the driver's pin
      if {$driver ne "NULL"} {
        set box [$driver getBBox]
      } else {
        set box [[lindex [$dbnet getBTerms] 0] getBBox]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set new [get_full_name [insert_buffer -net $net_name -buffer_cell $buffer_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slew_mend]]
      puts "slew mending: $net_name, $new after its driver"
      dict set touched $new 1
      if {$driver ne "NULL"} {
        dict set touched [[$driver getInst] getName] 1
      }
    }
  }
  route_changes $before $touched
  return [llength $pins]
}

# ============================================================================
# Output port paths
# ============================================================================
# The engine's timing view gives a port path no credit for the clock path that
# its register shares with the budget's reference register. On top-final-18,
# cmd_ready met its budget by 16.6 ps in flat timing and missed it by 3.3 ps
# on the view at SS; its register was an LVT SDFHx1 and its port buffer an
# RVT BUFx4. The cells on the worst path of each output port under the given
# slack take their SLVT twins, which have the same outline and pins, so no
# wire changes. A cell whose twin leaves a hold path under the margin keeps
# its own flavour.

# SLVT twin of an LVT or RVT cell, or nothing
proc slvt_twin {master} {
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return ""
  }
  if {[get_lib_cells -quiet */${stem}SL] eq ""} {
    return ""
  }
  return ${stem}SL
}

# Worst slack of a kind of path through a cell's outputs, in ps
proc output_slack {cell kind} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -through $pin -path_delay $kind] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Swaps a cell to its SLVT twin unless that leaves hold under the margin;
# returns 1 for a swap
proc speed_cell {cell hold_margin} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  set twin [slvt_twin $master]
  if {$twin eq ""} {
    return 0
  }
  set name [get_full_name $cell]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell $twin
  set hold [output_slack $cell min]
  set swapped 1
  if {$hold ne "" && $hold < $hold_margin} {
    replace_cell $cell $master
    puts [format "SLVT: %s keeps %s, hold %.1f ps as %s" $name $master $hold $twin]
    set swapped 0
  } else {
    puts "SLVT: $name $master to $twin"
  }
  $inst setDoNotTouch $held
  return $swapped
}

# Each endpoint's worst path is taken again after its cells change, until
# the endpoint meets the floor or its worst path has no cell left to try. A
# cell tried for one endpoint is not tried again for another.
proc speed_endpoint_paths {endpoints slack_floor hold_margin} {
  set tried [dict create]
  set moved 0
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    while {1} {
      set path [lindex [find_timing_paths -to $endpoint -path_delay max -sort_by_slack] 0]
      if {$path eq ""} {
        break
      }
      set slack [get_property $path slack]
      if {$slack >= $slack_floor} {
        break
      }
      puts [format "endpoint paths: %s at %.1f ps" $name $slack]
      set fresh 0
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || [dict exists $tried [get_full_name $cell]]} {
          continue
        }
        dict set tried [get_full_name $cell] 1
        incr fresh
        incr moved [speed_cell $cell $hold_margin]
      }
      if {$fresh == 0} {
        puts [format "endpoint paths: %s stays at %.1f ps" $name $slack]
        break
      }
    }
  }
  return $moved
}

proc speed_output_paths {slack_floor hold_margin} {
  set moved [speed_endpoint_paths [get_ports -filter "direction == output"] $slack_floor $hold_margin]
  puts "port paths: $moved cells to SLVT"
}

# ============================================================================
# Setup endpoints after the mending
# ============================================================================
# The slew mending follows the routed repair and costs setup: top-final-29
# left the repair at +31.4 ps and the stage at +9.2 ps, and sign-off read its
# worst endpoint, an input pin of u_slice7, at -0.7 ps. Every endpoint under
# the floor then has the cells of its worst path made SLVT, as above, so that
# no wire changes.
proc speed_setup_paths {slack_floor hold_margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $slack_floor -sort_by_slack] {
    lappend endpoints [get_property $path endpoint]
  }
  puts "setup paths: [llength $endpoints] endpoints under [format %.1f $slack_floor] ps"
  set moved [speed_endpoint_paths $endpoints $slack_floor $hold_margin]
  puts "setup paths: $moved cells to SLVT"
}

# ============================================================================
# Repeater sizes on the worst paths
# ============================================================================
# The routed repair weighs each step of sizing against the area that it
# costs, and may leave a long path of weak repeaters. On top-final-31 the
# repeaters from u_slice3/out_beats[6] to the egress stage, BUFx2 and BUFx3
# every 75 um along 900 um of the north band and the strip, missed setup by
# 62.4 ps after every SLVT twin had been taken. Every BUFx2 and BUFx3 on the
# worst path of an endpoint still under the floor becomes a BUFx4f of its own
# threshold, and the cells that move are routed again.
proc size_setup_paths {slack_floor} {
  set block [ord::get_db_block]
  set before [cell_locations]
  set changes [dict create]
  set ends 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $slack_floor -sort_by_slack] {
    incr ends
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      if {[regexp {^BUFx[23]_(ASAP7_75t_\S+)$} [[$inst getMaster] getName] -> flavor] &&
          [get_lib_cells -quiet */BUFx4f_$flavor] ne ""} {
        dict set changes [$inst getName] BUFx4f_$flavor
      }
    }
  }
  puts "path repeaters: [dict size $changes] on the paths of $ends endpoints under [format %.1f $slack_floor] ps to BUFx4f"
  if {[dict size $changes] == 0} {
    return
  }
  global_route -start_incremental
  set touched [dict create]
  dict for {name cell} $changes {
    replace_cell $name $cell
    dict set touched $name 1
  }
  route_changes $before $touched
}
