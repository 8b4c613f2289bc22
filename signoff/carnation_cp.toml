include = ["signoff/carnation_cp.limits.toml", "signoff/carnation_cp.sources.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/carnation_cp"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The bump feed points are written by the power-grid stage
[[rebuilt]]
committed = "signoff/carnation_cp.sources.toml"
built = "$build/power_sources.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/off.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out to 0"
