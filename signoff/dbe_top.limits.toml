# ------------------------------------------------------------------------------
# dbe_top.limits.toml : engine top-level sign-off limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.4

# clk_core
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

# apb_pclk
[[timing.clock]]
name           = "apb_pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress
[[timing.port]]
name     = "ing_*"
modes    = ["func"]
input_ns = [0.0, 0.500]

# commands
[[timing.port]]
name     = "cmd_*"
modes    = ["func"]
input_ns = [0.0, 0.610]

# egress
[[timing.port]]
name      = "egr_*"
modes     = ["func"]
output_ns = [0.0, 0.445]

# notifications
[[timing.port]]
name      = "ddn_*"
modes     = ["func"]
output_ns = [0.0, 0.390]

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
output_ns = [0.0, 4.0]

# routing layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# throughput, from the workload run
[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_egress_beats_per_kcycle"
min    = 1000

# outline: 2:1 around the 4 x 2 slice array with channels of at most 12 um,
# and the top's own logic beside the slice pins, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 470000
