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
