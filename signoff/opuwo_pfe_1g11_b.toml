include = ["signoff/opuwo_pfe.limits.toml", "signoff/opuwo_pfe.common.toml"]
design = "build/revision_b/source/design.json"
patience = 3

# the 1.11 GHz revision's ECO folder, which holds its func.sdc at the faster period
[vars]
eco = "build/opuwo_pfe_1g11"

# revision B of the 1.11 GHz revision: the patched RTL synthesized, and the final layout of the
# timing ECO with spare cells connected in metal
[files]
synth = "build/revision_b/synth/opuwo_pfe.v"
def = "build/opuwo_pfe_1g11_b/final/opuwo_pfe.def"
gds = "build/opuwo_pfe_1g11_b/final/opuwo_pfe.gds"

[frozen]
start = "$eco/final/opuwo_pfe.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision B changes only the metal and via layers of the 1.11 GHz revision's final layout, whose spare cells build the new register and its gates"

# modes
[[mode]]
name = "func"
sdc = ["$eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the workload runs the core clock at the revision's period
[power]
workload = "test=workload +period_ns=0.9009"

[[goal]]
figure = "period_ns"
max = 0.9009

# power at the workload, release 1.2's target of the 1.11 GHz revision
[[goal]]
figure = "power_mw"
max = 194.0

# no cell of the base is added, removed or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
