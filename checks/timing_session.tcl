# ----------------------------------------------------------------------------
# timing_session.tcl : flat top with every slice copy, one corner
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
set_thread_count $::env(THREADS)

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stage  $::env(TIMING_STAGE)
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

# Development runs on earlier stages may have no parasitics
proc optional_input {name} {
  if {$::env($name) eq ""} {
    if {$::stage eq "9_final"} {
      fail "$name is empty, and the final stage needs parasitics"
    }
    return ""
  }
  return [input_file $name]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Number after a label in a report, or a failure if the report lacks it
proc figure {text pattern what} {
  if {![regexp $pattern $text -> value]} {
    fail "no $what in the report:\n$text"
  }
  return $value
}

set top_netlist   [input_file TIMING_TOP_NETLIST]
set slice_netlist [input_file TIMING_SLICE_NETLIST]
set top_spef      [optional_input TIMING_TOP_SPEF]
set slice_spef    [optional_input TIMING_SLICE_SPEF]
set sdc           [input_file TIMING_SDC]
set slice_sdc     [input_file TIMING_SLICE_SDC]

# ============================================================================
# Netlists
# ============================================================================
foreach lib [liberty_files $corner] {
  read_liberty $lib
}

# The slice netlist defines the module that the top instantiates, so no
# slice view is read. No LEF is read either, which keeps the hierarchy and
# the slices' clock pins in the linked design.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design dbe_top

set slices [get_cells -filter "ref_name == dbe_slice" *]
if {[llength $slices] == 0} {
  fail "$top_netlist holds no dbe_slice instance"
}

# ============================================================================
# Parasitics
# ============================================================================
if {$slice_spef ne ""} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}
if {$top_spef ne ""} {
  read_spef $top_spef
}

# ============================================================================
# Constraints
# ============================================================================
# The port budgets count from the tree's mean arrival, which the SDC measures
# as it is read, so the parasitics come first.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top holds no SRAM, so its constraints carry no derate for the SRAM
# views. The slice's own lines for them are applied to every copy.
set sram_lines {}
foreach line [split [read_text $slice_sdc] \n] {
  if {[regexp {^\s*set srams } $line] || [regexp {^\s*set_timing_derate .*\$srams} $line]} {
    lappend sram_lines $line
  }
}
if {[llength $sram_lines] < 3} {
  fail "no SRAM derate found in $slice_sdc"
}
eval [join $sram_lines \n]

# ============================================================================
# Annotation
# ============================================================================
# Drivers with loads and no parasitics. Extraction writes nothing for a net
# that has only its driver (an unread SRAM output or tie cell), so those are
# left out.
proc unannotated_drivers {} {
  if {$::top_spef eq "" || $::slice_spef eq ""} {
    return "none read"
  }
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing [figure $text {Found (\d+) unannotated drivers} "unannotated driver count"]
  set partial [figure $text {Found (\d+) partially unannotated drivers} "partial annotation count"]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $missing + $partial} {
    fail "unparsed annotation report:\n$text"
  }

  set loaded 0
  foreach name $names {
    set object [get_pins -quiet $name]
    set own 1
    if {$object eq ""} {
      set object [get_ports -quiet $name]
      set own 0
    }
    if {$object eq ""} {
      fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "" && [llength [get_pins -of_objects $net]] > $own} {
      incr loaded
    }
  }
  return $loaded
}

proc session_header {title} {
  set kind [expr {$::stage eq "9_final" ? "final" : "development run, estimated parasitics"}]
  return [format "%s, %s mode, %s corner, stage %s (%s), %d slice copies" \
    $title $::mode $::corner $::stage $kind [llength $::slices]]
}
