# ----------------------------------------------------------------------------
# handoff_liberty.tcl : engine ports timed on its Liberty view alone
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source checks/handoff_ports.tcl
set_thread_count $::env(THREADS)

set corner $::env(TIMING_CORNER)
set out    $::env(TIMING_OUT)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc input_file {name} {
  set path $::env($name)
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

set engine_lib [input_file HANDOFF_LIB]
set netlist    [input_file HANDOFF_NETLIST]
set sdc        [input_file HANDOFF_SDC]
set limits     [input_file HANDOFF_LIMITS]
set flat       [input_file HANDOFF_FLAT]

# ============================================================================
# Chip with the engine as one cell
# ============================================================================
# The wrapper takes the engine's port declarations from its netlist, so the
# SDC names the same ports.
set channel [open $netlist]
set declarations {}
set names {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  }
}
close $channel
if {[llength $names] == 0} {
  fail "no port declarations in $netlist"
}

set wrapper $out.wrapper.v
set channel [open $wrapper w]
puts $channel "module handoff_chip ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  dbe_top u_engine ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $channel "endmodule"
close $channel

foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty $engine_lib
read_verilog $wrapper
link_design handoff_chip

# ============================================================================
# Constraints
# ============================================================================
# The functional SDC gives clocks, uncertainty, derates, drivers and loads.
# With no registers its port delays count from the clock edge, and are set
# again below.
set ::clock_tree_built 0
read_sdc $sdc

# The view's clock tree arcs give the insertion only to a propagated clock
set_propagated_clock [all_clocks]

# The view carries no derate of its own, so the SDC's derates apply to its
# arcs as to any cell.

# Reference register arrivals from the flat session of the same corner
set arrivals {}
set channel [open $flat]
foreach line [split [read $channel] \n] {
  if {[regexp {^clock\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> clock early late]} {
    dict set arrivals $clock [list $early $late]
  }
}
close $channel

# Budgets of the specification in ps. Each entry gives its ports, of either
# direction, the larger of its input and output figures.
set budgets {}
set channel [open $limits]
set text [read $channel]
close $channel
foreach block [lrange [split [string map {"\[\[" \x01} $text] \x01] 1 end] {
  if {![string match "timing.port\]\]*" $block]} {
    continue
  }
  if {![regexp {name\s*=\s*"([^"]+)"} $block -> pattern]} {
    fail "port entry without a name in $limits"
  }
  if {![regexp {(input|output)_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $block -> kind least most]} {
    fail "port entry $pattern without a budget in $limits"
  }
  dict set budgets $pattern [list [expr {$least * 1000.0}] [expr {$most * 1000.0}]]
}
if {[dict size $budgets] == 0} {
  fail "no port budgets in $limits"
}

set clock_of {ing clk_core egr clk_core cmd clk_core ddn clk_core apb apb_pclk}
set given 0
foreach port [interface_ports] {
  set name [get_full_name $port]
  set clock [dict get $clock_of [lindex [split $name _] 0]]
  set budget ""
  dict for {pattern figures} $budgets {
    if {[string match $pattern $name]} {
      set budget $figures
      break
    }
  }
  if {$budget eq ""} {
    fail "no budget for $name"
  }
  if {![dict exists $arrivals $clock]} {
    fail "no $clock arrival in $flat"
  }
  lassign $budget least most
  lassign [dict get $arrivals $clock] early late
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {$most + $late}] $port
    set_input_delay -clock $clock -min [expr {$least + $early}] $port
  } else {
    set_output_delay -clock $clock -max [expr {$most - $early}] $port
    set_output_delay -clock $clock -min [expr {$least - $late}] $port
  }
  incr given
}

# ============================================================================
# Port slack
# ============================================================================
set results [open $out.ports w]
dict for {clock times} $arrivals {
  puts $results [format "clock %-16s %9.2f %9.2f" $clock {*}$times]
  puts $results [format "driver %-15s %9.2f" $clock [driver_delay $clock]]
}
set count [write_port_slacks $results]
close $results
puts "liberty: $count ports of $corner written to $out.ports, $given given a budget"
