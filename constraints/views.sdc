# The views are written from the functional constraints without their driving cell, because the
# timing model counts a port's driving cell into every arc from that port.
set views_func_sdc [expr {[info exists ::env(VIEWS_FUNC_SDC)] ? $::env(VIEWS_FUNC_SDC) : "constraints/func.sdc"}]
set func_sdc [open $views_func_sdc]
set func_constraints [regsub -all -line {^set_driving_cell .*$} [read $func_sdc] {}]
close $func_sdc
eval $func_constraints
