# ----------------------------------------------------------------------------
# dbe_top.func.sdc : engine top level, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# Times in ps and loads in fF, as in the cell library
create_clock -name clk_core -period 1111  [get_ports clk_core]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================
# Functional mode: every scan multiplexer selects its data input and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core apb_pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb  [at_mean_arrival apb_pclk]

# ============================================================================
# clk_core: ingress
# ============================================================================
set_input_delay  {*}$core -max 500 [get_ports {ing_valid ing_data* ing_meta*}]
set_input_delay  {*}$core -min 0   [get_ports {ing_valid ing_data* ing_meta*}]
set_output_delay {*}$core -max 500 [get_ports ing_ready]
set_output_delay {*}$core -min 0   [get_ports ing_ready]

# ============================================================================
# clk_core: egress
# ============================================================================
set_output_delay {*}$core -max 445 [get_ports {egr_valid egr_data* egr_meta*}]
set_output_delay {*}$core -min 0   [get_ports {egr_valid egr_data* egr_meta*}]
set_input_delay  {*}$core -max 445 [get_ports egr_ready]
set_input_delay  {*}$core -min 0   [get_ports egr_ready]

# ============================================================================
# clk_core: commands
# ============================================================================
set_input_delay  {*}$core -max 610 [get_ports {cmd_valid cmd_data*}]
set_input_delay  {*}$core -min 0   [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core -max 610 [get_ports cmd_ready]
set_output_delay {*}$core -min 0   [get_ports cmd_ready]

# ============================================================================
# clk_core: notifications
# ============================================================================
set_output_delay {*}$core -max 390 [get_ports {ddn_valid ddn_data*}]
set_output_delay {*}$core -min 0   [get_ports {ddn_valid ddn_data*}]
set_input_delay  {*}$core -max 390 [get_ports ddn_ready]
set_input_delay  {*}$core -min 0   [get_ports ddn_ready]

# ============================================================================
# apb_pclk: APB3 slave
# ============================================================================
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ============================================================================
# Scan ports
# ============================================================================
# Each scan port is timed against the clock of the chain that it serves.
# Every slice chain holds flops of clk_core. The top's chains are stitched
# by location, which gives the two westmost, on port bits 320 and 321, to the
# flops of apb_pclk and the other 34 to those of clk_core; the placement
# stage fails if its plan gives apb_pclk other bits. The engine has 356
# chains: 40 in each of the eight slices and 36 in the top.
# The tester holds these ports in functional mode, so they get a nominal
# 100 ps outside and the rest of the cycle is left to the wires across the
# top.
set apb_scan_bits {320 321}
set core_scan_in   {}
set core_scan_out  {}
set apb_scan_in    {}
set apb_scan_out   {}
for {set bit 0} {$bit < 356} {incr bit} {
  if {$bit in $apb_scan_bits} {
    lappend apb_scan_in  "scan_in\[$bit\]"
    lappend apb_scan_out "scan_out\[$bit\]"
  } else {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}
set_input_delay  {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$apb  -max 100 [get_ports $apb_scan_in]
set_input_delay  {*}$apb  -min 0   [get_ports $apb_scan_in]
set_output_delay {*}$apb  -max 100 [get_ports $apb_scan_out]
set_output_delay {*}$apb  -min 0   [get_ports $apb_scan_out]

# ============================================================================
# Asynchronous resets
# ============================================================================
# Each reset is asserted without a clock and released through a two-stage
# synchronizer. Its assertion must reach every synchronizer clear, and the
# ready and valid outputs it forces low, within one period of its own clock.
# Hold has no meaning for an input that no clock launches.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The APB reset likewise, within one apb_pclk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# ============================================================================
# Crossings between clk_core and apb_pclk
# ============================================================================
# Requests and acknowledges pass two-stage synchronizers, and the words that
# they qualify are held stable while the other side samples them. A crossing
# path must therefore settle within one period of the faster clock, here
# clk_core, so that no bit lands a synchronizer cycle behind the others.
# The two clocks have no phase relation, so a hold check between them means
# nothing.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks apb_pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk_core]
