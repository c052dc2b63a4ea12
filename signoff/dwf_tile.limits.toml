# Seagull-DWF tile: limits of the specification for the hardened tile

kind = "block"
kit  = "asap7"
cells = 48000                      # ceiling: twice the tile's estimate of 24,000 cells

[limits]
ir_drop_pct = 1.0                  # tile's share of the 3% static drop per rail (top 2.0)

[routing]
top_layer        = "M5"            # tile routes on M1 to M5
top_supply_layer = "M5"            # M6 and above belong to the top

# Clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]
