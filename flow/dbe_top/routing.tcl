# ----------------------------------------------------------------------------
# routing.tcl : engine global-routing capacity by region
# ----------------------------------------------------------------------------

# The channel between the rows carries the slice clocks and busy lines. As a
# through route from the strip to the axis it drew the band nets into its
# mouths, where a trial route of the first placement left 8,600 violations,
# so its horizontal layers keep a fifth of their capacity.
set routing_block [ord::get_db_block]
set routing_dbu   [$routing_block getDbUnitsPerMicron]
set north_row [[$routing_block findInst u_slice0] getBBox]
set south_row [[$routing_block findInst u_slice4] getBBox]
set row_channel [list [expr {double([$south_row xMin]) / $routing_dbu}] \
  [expr {double([$south_row yMax]) / $routing_dbu}] \
  [expr {double([[$routing_block getDieArea] xMax]) / $routing_dbu}] \
  [expr {double([$north_row yMin]) / $routing_dbu}]]
foreach layer {M2 M4 M6} {
  set_global_routing_region_adjustment $row_channel -layer $layer -adjustment $row_channel_adjustment
}
