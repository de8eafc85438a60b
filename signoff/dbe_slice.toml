# ----------------------------------------------------------------------------
# dbe_slice.toml : slice partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/dbe_slice.limits.toml"
design  = "designs/dbe_slice.json"

[files]
synth = "build/dbe_slice/1_synth.v"
def   = "build/dbe_slice/9_final.def"
gds   = "build/dbe_slice/9_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/dbe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbe_slice.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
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
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by location after global placement"

# ============================================================================
# Slice port budgets (Timing Constraints, section 6)
# ============================================================================
[[timing.port]]
name      = "in_ready"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "out_grant"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "out_stall"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.620]

[[timing.port]]
name      = "ntf_ready"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "ntf_*"
modes     = ["func"]
output_ns = [0.0, 0.620]

[[timing.port]]
name      = "cmd_ready"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "tick"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "rst_core_n"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "busy"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "evt*"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.780]
output_ns = [0.0, 0.750]

[[timing.port]]
name      = "in_ready"
modes     = ["shift"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "out_grant"
modes     = ["shift"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "out_stall"
modes     = ["shift"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.620]

[[timing.port]]
name      = "ntf_ready"
modes     = ["shift"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "ntf_*"
modes     = ["shift"]
output_ns = [0.0, 0.620]

[[timing.port]]
name      = "cmd_ready"
modes     = ["shift"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "tick"
modes     = ["shift"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "rst_core_n"
modes     = ["shift"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "busy"
modes     = ["shift"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "evt*"
modes     = ["shift"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name   = "clk_core"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ============================================================================
# Coverage exclusions
# ============================================================================
[[coverage.exclude]]
module = "dbe_slice_pipeline"
text   = ["default: begin"]
reason = "S0 issues only the seven defined operations, so s3_op never holds code 7"
