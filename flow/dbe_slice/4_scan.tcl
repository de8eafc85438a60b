# ----------------------------------------------------------------------------
# 4_scan.tcl : replace slice flops by scan flops
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/dbe_slice/settings.tcl

open_stage 3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Flop map
# ============================================================================
# Each line names a plain flop and its scan twin without the threshold
# suffix, which the swap keeps.
set swaps [dict create]
set map [open $tech/scan_map.txt]
foreach line [split [read $map] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign $line plain scan
  dict set swaps $plain $scan
}
close $map

# ============================================================================
# Scan enable
# ============================================================================
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  fail "the slice has no scan_en port"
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
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} {
    continue
  }

  # Reset synchronizers keep their asynchronous clear and stay off the chains
  if {[string match $sync_pattern [$inst getName]]} {
    continue
  }
  if {![dict exists $swaps $base]} {
    if {[$master isSequential]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $swaps $base]$suffix]
  if {$scan_master eq "NULL"} {
    fail "no scan twin [dict get $swaps $base]$suffix in the libraries"
  }

  # The scan twin has more pins, so it replaces the flop under its name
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
puts "flops left without scan: [llength $kept]"
foreach entry $kept {
  puts "  $entry"
}
if {[llength $kept] > 0} {
  fail "flops without a scan twin remain"
}

connect_supplies
save_stage 4_scan
