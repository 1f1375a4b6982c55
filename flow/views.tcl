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

# The obstructions are written again. M8 and M9 hold only the supply straps, which are pins, so the
# top level may route over the block on them. Every other layer that the abstract obstructs is
# obstructed over the block but the monitor's corner and its clearance, as two rectangles.
set lef_file [open $out/$design.lef]
set abstract [read $lef_file]
close $lef_file
set obstruction_start [string first "\n  OBS\n" $abstract]
set obstruction_end [string first "\n  END\nEND $design" $abstract]
if {$obstruction_start < 0 || $obstruction_end < $obstruction_start} {
    error "views: no obstruction section in $out/$design.lef"
}
set obstructed {}
foreach {- layer} [regexp -all -inline -line {^    LAYER (\S+) ;$} [string range $abstract $obstruction_start $obstruction_end]] {
    if {$layer ni {M8 M9}} {
        lappend obstructed $layer
    }
}
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set open_left [expr {$width - $keepout - $keepout_clearance}]
set open_bottom [expr {$height - $keepout - $keepout_clearance}]
set obstruction "\n  OBS"
foreach layer $obstructed {
    append obstruction "\n    LAYER $layer ;"
    append obstruction [format "\n     RECT  0 0 %.3f %.3f ;" $width $open_bottom]
    append obstruction [format "\n     RECT  0 %.3f %.3f %.3f ;" $open_bottom $open_left $height]
}
set lef_file [open $out/$design.lef w]
puts -nonewline $lef_file [string range $abstract 0 $obstruction_start-1]$obstruction[string range $abstract $obstruction_end end]
close $lef_file

# netlist
write_verilog $out/$design.v

# parasitics
# One extraction is written for each corner, because the kit has a single set of extraction rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -exact
foreach corner $timing_corners {
    write_spef $out/${design}_$corner.spef
}
