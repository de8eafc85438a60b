# ----------------------------------------------------------------------------
# 4_scan.tcl : replace the top's own flops by scan flops
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/dbe_top/settings.tcl

open_stage 3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Flop map
# ============================================================================
# Each entry names a plain flop and its scan twin without the threshold
# suffix, which the swap keeps. Synchronizer flops keep their asynchronous
# clear and stay off the chains.
set swaps [dict create]
foreach entry [read_list $tech/scan_map.txt] {
  lassign $entry plain scan
  dict set swaps $plain $scan
}
set synchronizers [read_list $tech/synchronizer_flops.txt]
set clock_gates   [read_list $tech/clock_gates.txt]

# ============================================================================
# Scan enable
# ============================================================================
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  fail "the top has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ============================================================================
# Swap
# ============================================================================
set swapped 0
set left 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} {
    continue
  }
  if {[lsearch -exact $synchronizers [$master getName]] >= 0} {
    incr left
    continue
  }
  if {![dict exists $swaps $base]} {
    if {[$master isSequential] && [lsearch -exact $clock_gates [$master getName]] < 0} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $swaps $base]$suffix]
  if {$scan_master eq "NULL"} {
    fail "no scan twin [dict get $swaps $base]$suffix in the libraries"
  }

  # The twin has more pins, so it is created beside the flop and takes its name
  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

puts "scan flops: $swapped"
puts "synchronizer flops left out: $left"
foreach entry $kept {
  puts "  no scan twin: $entry"
}
if {[llength $kept] > 0} {
  fail "[llength $kept] flops have no scan twin"
}

connect_supplies
save_stage 4_scan
