# ----------------------------------------------------------------------------
# dbe_top.toml : engine top-level sign-off configuration
# ----------------------------------------------------------------------------

include = ["signoff/dbe_top.limits.toml", "signoff/dbe_top.power.toml"]
design  = "designs/dbe_top.json"

[files]
synth = "build/dbe_top/1_synth.v"
def   = "build/dbe_top/9_final.def"
gds   = "build/dbe_top/9_final.gds"

# The bump feed points are written by the grid stage and kept here, so that
# the configuration reads without a build.
[[rebuilt]]
committed = "signoff/dbe_top.power.toml"
built     = "build/dbe_top/power_sources.toml"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/dbe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbe_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name   = "dbe_slice"
lef    = "build/dbe_slice/dbe_slice.lef"
gds    = "build/dbe_slice/9_final.gds"
lib    = { slow = "build/dbe_slice/dbe_slice_ss.lib", typical = "build/dbe_slice/dbe_slice_tt.lib", fast = "build/dbe_slice/dbe_slice_ff.lib" }
report = "build/signoff/dbe_slice/report.json"

[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

# ============================================================================
# Ports that the interface defines wider than the engine reads
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB3 write data is 32 bits wide, and no writable register field lies above bit 19 (Interface, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["ing_meta[2]", "ing_meta[3]", "ing_meta[4]", "ing_meta[5]", "ing_meta[6]"]
reason = "the metadata word carries an empty-byte count that ingress ignores and egress derives from the length (Interface, section 4.1)"

# ============================================================================
# Crossings between clk_core and apb_pclk
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_registers.acknowledge", "u_clock_control.running", "u_reset.init_done"]
reason = "four-phase request and acknowledge between the APB slave and the core registers, and the STATUS bits of slice clocks and core ready"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_data", "u_apb.request_low_valid", "u_apb.request_target",
          "u_apb.request_write", "u_apb.request_index"]
reason = "held from before the request rises until its acknowledge is seen, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.response"]
reason = "held from the acknowledge until the next request, and taken by the APB slave only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_reset.u_port_sync.u_sync.first", "u_reset.u_port_sync.u_sync.q",
          "u_reset.u_sync.u_sync.first", "u_reset.u_sync.u_sync.q"]
reason = "asserted asynchronously and released through two-stage synchronizers in clk_core"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["apb_presetn"]
to     = ["u_apb.u_reset_sync.u_sync.first", "u_apb.u_reset_sync.u_sync.q"]
reason = "asserted asynchronously and released through a two-stage synchronizer in apb_pclk"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by location after global placement"

# ============================================================================
# Port budgets beyond the locked ones
# ============================================================================
# ready signals, APB inputs and scan ports in func
[[timing.port]]
name      = "ing_ready"
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "cmd_ready"
modes     = ["func"]
output_ns = [0.0, 0.610]

[[timing.port]]
name     = "egr_ready"
modes    = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name     = "ddn_ready"
modes    = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name     = "apb_*"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "ing_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = "egr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "ddn_*"
modes     = ["shift"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name   = "clk_core"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name   = "apb_pclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Coverage exclusions
# ============================================================================
[[coverage.exclude]]
module = "dbe_slice_pipeline"
text   = ["default: begin"]
reason = "S0 issues only the seven defined operations, so s3_op never holds code 7"

[[coverage.exclude]]
module = "dbe_top_apb"
text   = ["if (!apb_psel || apb_penable) begin"]
reason = "the completion state lasts the one edge at which pready is high, and an APB3 master is then in its access phase with penable high"
