# ----------------------------------------------------------------------------
# 3_pdn.tcl : slice power grid from M1 rails to M6 pins
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
source flow/dbe_slice/settings.tcl

open_stage 2_floorplan
connect_supplies

# ============================================================================
# Core grid
# ============================================================================
# Rails on M1 and M2 under every row, M5 straps across them and M6 straps
# along them. The M6 straps are the slice's supply pins, and the top joins
# them from M7.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Macro grid
# ============================================================================
# Macro supply pins are M4 bars across the whole macro. Straps of their own
# on M5 cross the bars densely, because a regfile is narrower than the core
# strap pitch and dropped 2% fed over a single core strap.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
