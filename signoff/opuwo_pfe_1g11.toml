include = ["signoff/opuwo_pfe.limits.toml", "signoff/opuwo_pfe.common.toml"]
design = "design.json"
patience = 3

# the ECO's build folder, which holds the generated func.sdc, the layout that is judged, and the
# frozen database; make eco judges each round with -D layout=build/opuwo_pfe_1g11/round_N
[vars]
eco = "build/opuwo_pfe_1g11"
layout = "build/opuwo_pfe_1g11/final"
frozen = "build/opuwo_pfe/final"

[files]
synth = "build/opuwo_pfe/synth/opuwo_pfe.v"
def = "$layout/opuwo_pfe.def"
gds = "$layout/opuwo_pfe.gds"

# the routed 1.07 GHz database that the ECO rounds start from
[frozen]
start = "$frozen/opuwo_pfe.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 1.11 GHz revision is made from the routed 1.07 GHz database by sizing, threshold swaps, buffering and cloning, with macros, pins, clock trees and power grid unchanged"

# modes; func.sdc at the 900.9 ps period is generated from constraints/func.sdc by make eco
[[mode]]
name = "func"
sdc = ["$eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the workload runs the core clock at the revision's period
[power]
workload = "test=workload +period_ns=0.9009"

# the 1.11 GHz revision
[[goal]]
figure = "period_ns"
max = 0.9009

# power at the workload, release 1.2's target: 5% under release 1.1's 204.2 mW
[[goal]]
figure = "power_mw"
max = 194.0

# no instance of the frozen database is removed
[[goal]]
figure = "cells_removed"
max = 0

# At most 4% of the frozen instances are touched, counting every component but fill and tap cells.
# placed_cells of the judged layout leaves out the 32 macros and includes the ECO's own changes, so
# the frozen count is rebuilt from it by adding the macros and undoing the added and removed cells.
[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_removed + cells_resized"

[[goal]]
figure = "eco_touched_fraction"
value = "eco_cells_touched / (placed_cells + 32 - cells_added + cells_removed)"
max = 0.04
