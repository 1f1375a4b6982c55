include = ["signoff/opuwo_pfe.limits.toml", "signoff/opuwo_pfe.common.toml"]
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

# power at the workload, release 1.2's target: 5% under release 1.1's 198.4 mW
[[goal]]
figure = "power_mw"
max = 188.5
