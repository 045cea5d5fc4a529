include = "signoff/phasmid_top.limits.toml"
design = "designs/phasmid_top.json"

[files]
synth = "build/flow/results/asap7/phasmid_top/base/1_2_yosys.v"
def = "build/flow/results/asap7/phasmid_top/base/6_final.def"
gds = "build/flow/results/asap7/phasmid_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phasmid_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phasmid_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "phasmid_tile"
lef = "build/phasmid_tile/views/phasmid_tile.lef"
gds = "build/flow/results/asap7/phasmid_tile/base/6_final.gds"
lib = { slow = "build/phasmid_tile/views/phasmid_tile_ss.lib", typical = "build/phasmid_tile/views/phasmid_tile_tt.lib", fast = "build/phasmid_tile/views/phasmid_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and chains stitched after global placement"

# Interrupt, in the pclk domain with the APB
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 5.0

# Scan ports: the tester's 40% of a cycle of the chain's clock
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets, scan enable and test mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Shift mode: every port keeps at least the input stream's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Bumps on M9, each rail on a 50 um grid, the rails offset by 25 um
[power]
sources.VDD = [["M9", 12.5, 12.5], ["M9", 12.5, 62.5], ["M9", 12.5, 112.5], ["M9", 12.5, 162.5], ["M9", 12.5, 212.5], ["M9", 62.5, 12.5], ["M9", 62.5, 62.5], ["M9", 62.5, 112.5], ["M9", 62.5, 162.5], ["M9", 62.5, 212.5], ["M9", 112.5, 12.5], ["M9", 112.5, 62.5], ["M9", 112.5, 112.5], ["M9", 112.5, 162.5], ["M9", 112.5, 212.5], ["M9", 162.5, 12.5], ["M9", 162.5, 62.5], ["M9", 162.5, 112.5], ["M9", 162.5, 162.5], ["M9", 162.5, 212.5], ["M9", 212.5, 12.5], ["M9", 212.5, 62.5], ["M9", 212.5, 112.5], ["M9", 212.5, 162.5], ["M9", 212.5, 212.5], ["M9", 262.5, 12.5], ["M9", 262.5, 62.5], ["M9", 262.5, 112.5], ["M9", 262.5, 162.5], ["M9", 262.5, 212.5], ["M9", 312.5, 12.5], ["M9", 312.5, 62.5], ["M9", 312.5, 112.5], ["M9", 312.5, 162.5], ["M9", 312.5, 212.5], ["M9", 362.5, 12.5], ["M9", 362.5, 62.5], ["M9", 362.5, 112.5], ["M9", 362.5, 162.5], ["M9", 362.5, 212.5], ["M9", 412.5, 12.5], ["M9", 412.5, 62.5], ["M9", 412.5, 112.5], ["M9", 412.5, 162.5], ["M9", 412.5, 212.5]]
sources.VSS = [["M9", 37.5, 37.5], ["M9", 37.5, 87.5], ["M9", 37.5, 137.5], ["M9", 37.5, 187.5], ["M9", 37.5, 237.5], ["M9", 87.5, 37.5], ["M9", 87.5, 87.5], ["M9", 87.5, 137.5], ["M9", 87.5, 187.5], ["M9", 87.5, 237.5], ["M9", 137.5, 37.5], ["M9", 137.5, 87.5], ["M9", 137.5, 137.5], ["M9", 137.5, 187.5], ["M9", 137.5, 237.5], ["M9", 187.5, 37.5], ["M9", 187.5, 87.5], ["M9", 187.5, 137.5], ["M9", 187.5, 187.5], ["M9", 187.5, 237.5], ["M9", 237.5, 37.5], ["M9", 237.5, 87.5], ["M9", 237.5, 137.5], ["M9", 237.5, 187.5], ["M9", 237.5, 237.5], ["M9", 287.5, 37.5], ["M9", 287.5, 87.5], ["M9", 287.5, 137.5], ["M9", 287.5, 187.5], ["M9", 287.5, 237.5], ["M9", 337.5, 37.5], ["M9", 337.5, 87.5], ["M9", 337.5, 137.5], ["M9", 337.5, 187.5], ["M9", 337.5, 237.5], ["M9", 387.5, 37.5], ["M9", 387.5, 87.5], ["M9", 387.5, 137.5], ["M9", 387.5, 187.5], ["M9", 387.5, 237.5]]

# APB addresses are word addresses: bits 1 and 0 are not decoded
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word addresses; the APB byte offset is not decoded"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cmd_cdc.u_core_reset_sync.sync_q1", "u_core_reset.u_sync.sync_q1"]
reason = "core reset, released through its synchronizer; the pclk side takes it as the core-in-reset flag"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.sync_q1"]
reason = "APB reset, released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.c_ack", "u_cmd_cdc.p_req", "u_coef_ld.loading", "u_core_ctrl.errors", "u_core_ctrl.running", "u_core_ctrl.stopping"]
reason = "request and acknowledge of the command handshake, and status levels, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.p_hold_write", "u_cmd_cdc.p_hold_data", "u_cmd_cdc.p_hold_addr"]
reason = "command loaded only in the pclk edge that raises the request and held until the next request, so it is stable from the request until the acknowledge returns; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.c_rdata", "u_cmd_cdc.c_error"]
reason = "response held stable while the acknowledge is high; the APB side takes it on the synchronized acknowledge"
