include = "signoff/phasmid_tile.limits.toml"
design = "designs/phasmid_tile.json"

[files]
synth = "build/phasmid_tile/synth.v"
def = "build/phasmid_tile/final.def"
gds = "build/phasmid_tile/final.gds"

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
