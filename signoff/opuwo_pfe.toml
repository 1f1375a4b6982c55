include = "signoff/opuwo_pfe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/opuwo_pfe/synth/opuwo_pfe.v"
def = "build/opuwo_pfe/final/opuwo_pfe.def"
gds = "build/opuwo_pfe/final/opuwo_pfe.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories, with models that replace the kit's
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"
