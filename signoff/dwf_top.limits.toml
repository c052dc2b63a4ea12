# Seagull-DWF block: limits of the specification for the top level

kind = "block"
kit  = "asap7"
cells = 32000                      # ceiling: twice the top's own estimate of 16,000 cells

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% static drop per rail (tile 1.0)

[routing]
top_layer        = "M7"            # signal routing M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeram7_64x28 = 0.3 }

# Clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Interfaces in functional mode
[[timing.port]]
name      = ["ingress_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["egress_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["seq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6.0

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# Scan shift at 100 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# Throughput: at the planned six multipliers per tile, one site-slice every 12 cycles
[[goal]]
figure = "site_slice_multiplier_cycles"
value  = "bench_site_slice_cycles * bench_tile_multipliers"
max    = 72.0
