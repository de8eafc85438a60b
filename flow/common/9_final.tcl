# ----------------------------------------------------------------------------
# 9_final.tcl : fill, final views and extraction
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/$level/settings.tcl

open_tree_stage 8_eco

filler_placement [read_list $tech/fill_cells.txt]
check_placement -verbose
connect_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 9_final
write_verilog -remove_cells [concat [read_list $tech/tap_cells.txt] [read_list $tech/fill_cells.txt]] \
  $build/9_final.v

# ============================================================================
# Extraction and timing
# ============================================================================
# A layout with router markers left is still extracted, so that its timing
# is reported with the faults that the markers name.
extract_wires $platform_dir/rcx_patterns.rules
write_spef $build/9_final.spef
report_stage 9_final
