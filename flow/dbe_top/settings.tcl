# ----------------------------------------------------------------------------
# settings.tcl : engine floorplan, grid, scan and placement settings
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================
set aspect_ratio     2.0
set die_area_goal    470000
set channel_limit    12.0
set column_step      1.728
set row_halo         1.0
set row_min_width    8.0
set strip_width      40.0
set tap_distance     20

# ============================================================================
# Ports
# ============================================================================
set west_layers      {M4 M6}
set west_step        0.096
set north_layer      M5
set north_step       0.192
set west_offset      0.12
set apb_start        48.0
set middle_gap       5.0

# ============================================================================
# Power grid
# ============================================================================
set rail_width       0.018
set m5_width         0.120
set m5_spacing       0.072
set m5_pitch         5.40
set m5_offset        0.300
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.40
set m6_offset        0.513
set m7_width         0.544
set m7_pitch         10.80
set m7_offset        2.000
set m8_width         1.980
set m8_pitch         5.40
set m8_offset        1.000
set m9_width         1.980
set m9_pitch         5.40
set m9_offset        1.000
set v6_cut_pitch     0.078
set v7_cut_pitch     0.078
set v8_cut_pitch     0.114
set slice_m7_spacing 0.072
set slice_m7_pitch   2.70

# Bumps of each rail on a square grid, the two grids half a step apart
set bump_pitch       50.0
set bump_pad         16.0
set vdd_bump_origin  25.0
set vss_bump_origin  50.0
set feed_step        2.0

# ============================================================================
# Scan and placement
# ============================================================================
set chain_limit      300
set place_density    0.55
set fence_density    0.25
set band_copy_offset 290.0
set axis_window      30.0
set pin_window       6.0
set island_pitch     60.0
set strip_density    0.30
set estimate_layers  {M4 M5 M6 M7}
set row_channel_adjustment 0.5

# ============================================================================
# Clock tree and repair
# ============================================================================
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_buffer_distance 150
set clock_max_slew     45
set clock_max_skew     25
set clock_leaf_span    30
set setup_margin       20
set hold_margin        15
# The routed stage keeps more in hand than its repair's own extraction needs:
# sign-off read the worst endpoint of top-final-24 14.4 ps under it (+9.1
# against -5.3 ps), at the south-east slice's input pins.
set routed_setup_margin 25
set routed_hold_margin  8

set cell_padding       1

# Wires that cross a slice can take no repeater, and their coupling raised
# the slew at slice pins 12% over the repair's own estimate, so repair aims
# a quarter under the limit.
set slew_margin        25
set port_hold_margin   20
set port_hold_ports    {ing_valid ing_data* ing_meta* egr_ready cmd_valid cmd_data* ddn_ready}

# Sign-off's extraction read up to 31% more slew than the flow's on the
# strip's long nets, so the routed repair keeps the same margin as the
# earlier stages.
set routed_slew_margin $slew_margin

# ============================================================================
# Routed changes (eco.tcl)
# ============================================================================
# The scan enable's tree is held through the routed repair
set hold_scan_enable_tree 1

# Top registers after the target, in ps at SS, lose a buffer of a chain of
# single buffers within the span, in um, so long as none of the registers
# below it comes before the floor. The target keeps 10 ps of the
# specification's 595 ps in hand.
set clock_padding_target 585.0
set clock_padding_floor  530.0
set clock_padding_span   15.0

# Nets over this share of the slew limit at SS, after the routed repair, get
# a stronger driver or a buffer beside it. Sign-off's extraction read the
# remaining pins of top-final-16 3 to 8% under the router's, but read
# load_slew41131/A of top-final-24 at 323.8 ps, over the limit, where the
# router had kept it under 90% of it.
set slew_limit       320.0
set slew_mend_share  0.85
set slew_mend_buffer BUFx12f_ASAP7_75t_R

# The routes that followed one mending lengthened seven outputs of u_slice6
# in the south band from about 143 to 158 um, 1 to 107 ps over the limit,
# after the mending had measured them under its share, so the mending is
# repeated until a round finds no pin over the share, or for this many
# rounds. Three rounds mended 17, 19 and 11 pins and left one pin 7.4 ps over
# the limit.
set slew_mend_rounds 6

# Output ports under this slack, in ps at SS after the routed repair, get
# SLVT cells on their worst path. The engine's view read cmd_ready 19.9 ps
# under flat timing on top-final-18, for want of the shared clock path's
# credit, so the bound holds twice that.
set port_path_slack 40.0

# Endpoints under this setup slack, in ps at SS, after the mending get SLVT
# cells on their worst path. Sign-off read top-final-29's worst endpoint
# 9.9 ps under the stage's own figure (-0.7 against +9.2 ps).
set setup_path_slack 20.0
