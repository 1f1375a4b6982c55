set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# first placement, then the chains by place
global_placement -timing_driven -routability_driven -density $place_density
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density
source $flow_dir/spares.tcl

# every register clock gate at the centre of its registers, which the tree below it then reaches
# with the least wire; the memories' gates move to their branches with the tree
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $sinks] == 0 || [lsearch -exact [lmap sink $sinks {[$sink getMaster] isBlock}] 1] >= 0} continue
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# a buffer at every port, then electrical repair and legal places
buffer_ports

# Timing repair takes out buffers that it finds of no use, port buffers too, so each port buffer
# and the net from its port are kept as they are through every later repair. Timing-driven
# placement leaves some of them beside their loads, up to 200 um from the port, where no repair
# can mend the port net's slew: those go back to their port, and repair buffers the net beyond.
set core [[ord::get_db_block] getCoreArea]
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set_dont_touch [list [$buffer getName] [$net getName]]
    set pin [$port getBBox]
    set pin_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set pin_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y) > [ord::microns_to_dbu $port_buffer_reach]} {
        $buffer setLocation $pin_x $pin_y
    }
}
estimate_parasitics -placement
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement

# setup repair with the margin of the faster revision
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
source $flow_dir/report.tcl

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
