# ----------------------------------------------------------------------------
# stage_slacks.tcl : setup slack of every endpoint at one stage
# ----------------------------------------------------------------------------

source checks/layout_views.tcl

set stage $::env(STAGE)
set def   $build/$stage.def
read_layout $def
read_libraries

# ============================================================================
# Parasitics as the flow sees them at the stage
# ============================================================================
# Placement and the clock tree are timed on placement estimates, the route
# on global-route estimates, and the final database on the flow's SPEF. The
# stages read the SDC before their parasitics, as the flow does. The final
# database reads it after the SPEF, as sign-off does, so that its port
# budgets count from the extracted tree.
switch -- $stage {
  5_place {
    read_constraints 0
    read_rc $::env(STAGE_RC)
    estimate_parasitics -placement
  }
  6_cts {
    read_constraints 1
    read_rc $::env(STAGE_RC)
    estimate_parasitics -placement
  }
  8_route {
    read_constraints 1
    read_rc $::env(STAGE_RC)
    read_rc $tech/[expr {$level eq "dbe_top" ? "routing_top" : "routing_partition"}].tcl

    # The global router leaves a net with detailed wires alone, so those
    # wires are dropped in this session (the database on disk keeps them).
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route
    estimate_parasitics -global_routing
  }
  9_final {
    require $::env(STAGE_FINAL_SPEF)
    read_spef $::env(STAGE_FINAL_SPEF)
    read_constraints 1
  }
  default {
    fail "no timing set-up for stage $stage"
  }
}

# ============================================================================
# Endpoint slacks
# ============================================================================
set rows {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    continue
  }
  lappend rows [list [get_full_name $pin] [format %.2f $slack]]
}
if {[llength $rows] == 0} {
  fail "no constrained endpoint in $def"
}
write_table $checks/stage_$stage.csv {endpoint slack_ps} $rows
puts [format "stage_slacks: %s, %d endpoints, worst slack %.1f ps" $stage [llength $rows] [sta::worst_slack -max]]
