set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set timing_corners {slow typical fast}
source $flow_dir/libraries.tcl
set out $::env(VIEWS_DIR)

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set design [$block getName]

# supply pins on M8
# The grid makes only the M9 straps pins. The M8 straps, joined to them by V8, are added to the same
# pin in this session's copy, so that the top level may land on either layer.
foreach net_name {VDD VSS} {
    set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "STRIPE"} continue
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# abstract
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# The M8 and M9 obstructions are taken out again, because those layers hold only the supply straps,
# which are pins now. The top level may route over the block on them.
set lef_file [open $out/$design.lef]
set abstract [read $lef_file]
close $lef_file
set obstruction_start [string first "\n  OBS\n" $abstract]
set obstruction [string range $abstract $obstruction_start end]
regsub -all {\n    LAYER M[89] ;(\n +RECT [^\n]*;)+} $obstruction {} obstruction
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
