# Phasmid-CGRA top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic about 14,000 cells; the ceiling is twice that
cells = 28000

[limits]
# Top share of the 3% static drop per rail
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[timing]
# Crossings and asynchronous inputs: one core period
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Input stream from the channel estimator; in_ready takes the same budget
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Output stream to the demapper; out_ready takes the same budget
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained MMSE workload, three ALU PEs per tile
[[goal]]
figure = "bench_cycles_per_subcarrier"
max = 32
