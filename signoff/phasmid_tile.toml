include = "signoff/phasmid_tile.limits.toml"
design = "designs/phasmid_tile.json"

[files]
synth = "build/flow/results/asap7/phasmid_tile/base/1_2_yosys.v"
def = "build/flow/results/asap7/phasmid_tile/base/6_final.def"
gds = "build/flow/results/asap7/phasmid_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phasmid_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phasmid_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and chains stitched after global placement"

# Links and buses from the neighbour tiles
[[timing.port]]
name = "cfg_in_*"
modes = ["func"]
input_ns = [-0.023, 0.59]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "cfg_in_*"
modes = ["shift"]
input_ns = [-0.023, 5.002]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "res_in_*"
modes = ["func"]
input_ns = [-0.023, 0.59]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "res_in_*"
modes = ["shift"]
input_ns = [-0.023, 5.002]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "west_in_*"
modes = ["func"]
input_ns = [-0.023, 0.59]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "west_in_*"
modes = ["shift"]
input_ns = [-0.023, 5.002]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "east_in_*"
modes = ["func"]
input_ns = [-0.023, 0.59]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "east_in_*"
modes = ["shift"]
input_ns = [-0.023, 5.002]
driver = "BUFx2_ASAP7_75t_L"

# Links and buses to the neighbour tiles
[[timing.port]]
name = "cfg_out_*"
modes = ["func"]
output_ns = [-0.04, 0.59]
load_ff = 2
[[timing.port]]
name = "cfg_out_*"
modes = ["shift"]
output_ns = [-0.04, 5.002]
load_ff = 2
[[timing.port]]
name = "res_out_*"
modes = ["func"]
output_ns = [-0.04, 0.59]
load_ff = 2
[[timing.port]]
name = "res_out_*"
modes = ["shift"]
output_ns = [-0.04, 5.002]
load_ff = 2
[[timing.port]]
name = "east_out_*"
modes = ["func"]
output_ns = [-0.04, 0.59]
load_ff = 2
[[timing.port]]
name = "east_out_*"
modes = ["shift"]
output_ns = [-0.04, 5.002]
load_ff = 2
[[timing.port]]
name = "west_out_*"
modes = ["func"]
output_ns = [-0.04, 0.59]
load_ff = 2
[[timing.port]]
name = "west_out_*"
modes = ["shift"]
output_ns = [-0.04, 5.002]
load_ff = 2

# Feed, reset and test inputs from the strip
[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [-0.055, 0.625]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "feed_*"
modes = ["shift"]
input_ns = [-0.055, 5.037]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.055, 0.625]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.055, 5.037]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.055, 0.625]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [-0.055, 5.037]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [-0.055, 0.625]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [-0.055, 5.037]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.055, 0.625]
driver = "BUFx2_ASAP7_75t_L"
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.055, 5.037]
driver = "BUFx2_ASAP7_75t_L"

# Error bits and scan outputs to the strip
[[timing.port]]
name = "tile_err*"
modes = ["func"]
output_ns = [-0.11, 0.625]
load_ff = 5
[[timing.port]]
name = "tile_err*"
modes = ["shift"]
output_ns = [-0.11, 5.037]
load_ff = 5
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.11, 0.625]
load_ff = 5
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.11, 5.037]
load_ff = 5

# Clock from the top's trunk
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

# SRAM models for the top's bench, in which the tile is tested
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]
