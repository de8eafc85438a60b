# ----------------------------------------------------------------------------
# settings.tcl : slice floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================
set utilization      0.53
set aspect_ratio     1.2
set core_margin      0.54
set macro_halo       1.0
set page_channel_min 14.04
set file_channel     14.04
set wheel_channel    14.04
set clock_bay        16.2

# The top's column step and channel limit, and the column channels that the
# slice width may leave there. The widest stays clear of the limit, because
# the top moves each slice onto its pin tracks by up to 0.05 um.
set top_column_step   1.728
set top_channel_limit 12.0
set top_channel_min   11.5
set top_channel_max   11.9

# Instance names of the regfile groups
set context_pattern  *u_table*
set link_pattern     *u_links*
set free_pattern     *u_free_list*

# ============================================================================
# Ports
# ============================================================================
set pin_layer        M5
set pin_pitch_tracks 4
set pin_half_gap     4.0
set back_pin_gap     2.0

# ============================================================================
# Power grid
# ============================================================================
set rail_pitch       0.54
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         2.7
set m5_offset        2.0
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m6_offset        2.0
set macro_m5_pitch   2.16
set macro_m5_offset  0.54
set rail_reach       0.6

# ============================================================================
# Scan and placement
# ============================================================================
set chain_limit      300
set sync_pattern     *u_sync*
set place_density    0.62
set tap_distance     20

# ============================================================================
# Clock tree and repair
# ============================================================================
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew     45
set clock_max_skew     25
set setup_margin       20
set hold_margin        15
set routed_setup_margin 10
set routed_hold_margin  8
set routed_slew_margin {}

# The slice's routed repair left its scan enable's tree within the slew
# limit (signoff-slice-16), so the tree is not held
set hold_scan_enable_tree 0

set cell_padding       0
set slew_margin        0
