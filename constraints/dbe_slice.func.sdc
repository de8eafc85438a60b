# ----------------------------------------------------------------------------
# dbe_slice.func.sdc : slice partition, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# Times in ps and loads in fF, as in the cell library
create_clock -name clk_core -period 1111 [get_ports clk_core]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only
set srams [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams

# ============================================================================
# Mode
# ============================================================================
# Functional mode: every scan multiplexer selects its data input and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# ============================================================================
# clk_core: ingress
# ============================================================================
# Every port is registered inside the slice, and each delay below is the
# share of the cycle that the top takes on the other side of the pin.
set_input_delay  {*}$core -max 650  [get_ports {in_valid in_data* in_meta* in_limits*}]
set_input_delay  {*}$core -min 0    [get_ports {in_valid in_data* in_meta* in_limits*}]
set_output_delay {*}$core -max 600  [get_ports in_ready]
set_output_delay {*}$core -min 0    [get_ports in_ready]

# ============================================================================
# clk_core: egress
# ============================================================================
set_output_delay {*}$core -max 620  [get_ports {out_offer out_beats* out_valid out_data* out_meta*}]
set_output_delay {*}$core -min 0    [get_ports {out_offer out_beats* out_valid out_data* out_meta*}]
set_input_delay  {*}$core -max 650  [get_ports {out_grant out_stall}]
set_input_delay  {*}$core -min 0    [get_ports {out_grant out_stall}]

# ============================================================================
# clk_core: notifications
# ============================================================================
set_output_delay {*}$core -max 620  [get_ports {ntf_valid ntf_data*}]
set_output_delay {*}$core -min 0    [get_ports {ntf_valid ntf_data*}]
set_input_delay  {*}$core -max 650  [get_ports ntf_ready]
set_input_delay  {*}$core -min 0    [get_ports ntf_ready]

# ============================================================================
# clk_core: commands
# ============================================================================
set_input_delay  {*}$core -max 650  [get_ports {cmd_valid cmd_data*}]
set_input_delay  {*}$core -min 0    [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core -max 600  [get_ports cmd_ready]
set_output_delay {*}$core -min 0    [get_ports cmd_ready]

# ============================================================================
# clk_core: timer, status and reset
# ============================================================================
# The reset comes from a register of the top and is synchronous here
set_input_delay  {*}$core -max 650  [get_ports {tick rst_core_n}]
set_input_delay  {*}$core -min 0    [get_ports {tick rst_core_n}]
set_output_delay {*}$core -max 600  [get_ports {busy evt*}]
set_output_delay {*}$core -min 0    [get_ports {busy evt*}]

# ============================================================================
# clk_core: scan ports
# ============================================================================
# The top's scan ports take 100 on the tester side in functional mode, and
# these budgets leave the top the wire from its port, anywhere on the north
# edge, to this slice.
set_input_delay  {*}$core -max 780  [get_ports scan_in*]
set_input_delay  {*}$core -min 0    [get_ports scan_in*]
set_output_delay {*}$core -max 750  [get_ports scan_out*]
set_output_delay {*}$core -min 0    [get_ports scan_out*]
