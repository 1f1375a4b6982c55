set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set timing_corners {slow typical fast}
source $flow_dir/libraries.tcl
set out $::env(VIEWS_DIR)

read_db $::env(FINAL_DB)
set design [[ord::get_db_block] getName]

# abstract
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# The M9 obstruction is taken out again, because M9 holds only the supply pins and the top
# level's straps land on them.
set lef_file [open $out/$design.lef]
set abstract [read $lef_file]
close $lef_file
set obstruction_start [string first "\n  OBS\n" $abstract]
set obstruction [string range $abstract $obstruction_start end]
regsub {\n    LAYER M9 ;(\n +RECT [^\n]*;)+} $obstruction {} obstruction
set lef_file [open $out/$design.lef w]
puts -nonewline $lef_file [string range $abstract 0 $obstruction_start-1]$obstruction
close $lef_file

# netlist
write_verilog $out/$design.v

# parasitics
# One extraction is written for each corner, because the kit has a single set of extraction rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -exact
foreach corner $timing_corners {
    write_spef $out/${design}_$corner.spef
}

# constraints, with the port budgets referred to the routed clock tree at every corner
read_spef $out/${design}_slow.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc $out/$design.sdc
