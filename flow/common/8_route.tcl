# ----------------------------------------------------------------------------
# 8_route.tcl : detailed route
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/$level/settings.tcl

open_tree_stage 7_groute
source $tech/[expr {$level eq "dbe_top" ? "routing_top" : "routing_partition"}].tcl

detailed_route -output_drc $build/8_route.drc.rpt -verbose 1
set markers [mend_markers]
puts "router markers left: $markers"

save_stage 8_route
