# ============================================================================
# dwf_tile.toml  Sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/dwf_tile.limits.toml"
design  = "designs/dwf_tile.json"

[files]
synth = "build/flow/dwf_tile/results/asap7/dwf_tile/base/1_2_yosys.v"
odb   = "build/flow/dwf_tile/results/asap7/dwf_tile/base/6_final.odb"
gds   = "build/flow/dwf_tile/results/asap7/dwf_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dwf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dwf_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's (specification, section 4.1)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["core_rst_n", "scan_en", "scan_in*", "cmd_*", "net_*", "coef_*", "result_ready"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["scan_out*", "result_data*", "result_valid", "stack_free"]
modes     = ["func"]
output_ns = [0.0, 0.270]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["link_rdata*", "scratch_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 0.440]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["link_ce", "link_addr*", "scratch_ce", "scratch_we", "scratch_addr*", "scratch_wdata*"]
modes     = ["func"]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.270]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

# ----------------------------------------------------------------------------
# Macros of the top's RTL, which the bench simulates around the tile
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]
