include = ["signoff/opuwo_pfe.limits.toml", "signoff/opuwo_pfe.common.toml"]
design = "build/revision_b/source/design.json"
patience = 3

# revision B: the RTL, model and testbench with the patches of eco/degree_hold, the patched RTL
# synthesized, and the layout of revision A with spare cells connected in metal
[files]
synth = "build/revision_b/synth/opuwo_pfe.v"
def = "build/opuwo_pfe_b/final/opuwo_pfe.def"
gds = "build/opuwo_pfe_b/final/opuwo_pfe.gds"

[frozen]
start = "build/opuwo_pfe/final/opuwo_pfe.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision B changes only the metal and via layers of revision A's final layout, whose spare cells build the new register and its gates"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power at the workload, release 1.2's target of the 1.07 GHz revision
[[goal]]
figure = "power_mw"
max = 188.5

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
