# Phasmid-CGRA column tile: the specification's limits
kind = "block"
kit = "asap7"

# Planned size about 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# Tile share of the 3% static drop per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
