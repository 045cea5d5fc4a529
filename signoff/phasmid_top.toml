include = "signoff/phasmid_top.limits.toml"
design = "designs/phasmid_top.json"

[files]
synth = "build/phasmid_top/synth.v"
def = "build/phasmid_top/final.def"
gds = "build/phasmid_top/final.gds"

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
gds = "build/phasmid_tile/final.gds"
lib = { slow = "build/phasmid_tile/views/phasmid_tile_ss.lib", typical = "build/phasmid_tile/views/phasmid_tile_tt.lib", fast = "build/phasmid_tile/views/phasmid_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and chains stitched after global placement"
