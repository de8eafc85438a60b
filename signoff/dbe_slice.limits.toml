# ------------------------------------------------------------------------------
# dbe_slice.limits.toml : slice partition sign-off limits
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.6

# clk_core
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# routing layers
[routing]
top_layer = "M6"

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x128    = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x256    = 1.5

# outline at 53% starting utilization and 1.2:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 41300
