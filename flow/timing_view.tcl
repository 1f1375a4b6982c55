set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out $::env(VIEWS_DIR)

# A corner's Liberty is written with that corner alone, so that no delay of another corner reaches
# the model. A mode's constraints are written with every corner, as sign-off reads them.
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    set timing_corners [list $corner]
} else {
    set mode $::env(MODE)
    set timing_corners {slow typical fast}
}
source $flow_dir/libraries.tcl

read_db $::env(FINAL_DB)
set design [[ord::get_db_block] getName]

# The parasitics come before the constraints, because the port budgets take their reference
# registers from the clock arrivals at the moment the SDC is read.
read_spef $out/${design}_[lindex $timing_corners 0].spef
set ::clock_tree_built 1

# constraints of one mode
if {[info exists mode]} {
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]
    set sdc $out/${design}_$mode.sdc
    write_sdc $sdc

    # The driving cell is written with the name of the slow library. The name is taken out, so
    # that the file reads at every corner.
    set sdc_file [open $sdc]
    set constraints [read $sdc_file]
    close $sdc_file
    regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints
    set sdc_file [open $sdc w]
    puts -nonewline $sdc_file $constraints
    close $sdc_file
    exit
}

# timing view of one corner
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set liberty $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty

set periods {}
foreach clock [all_clocks] {
    lappend periods "[get_name $clock] [format %.1f [get_property $clock period]] ps"
}
set liberty_file [open $liberty]
set model [read $liberty_file]
close $liberty_file
set liberty_file [open $liberty w]
puts $liberty_file "/*
  $design at the $corner corner, functional mode (scan_en and test_mode at 0), with [join $periods {, }].
  Written from the routed block and its extracted parasitics, with the functional constraints
  less their driving cell, so every arc starts at an ideal edge on the block's pin.
  Derates: the checks (setup, hold, pulse width and period) include the block's
  on-chip-variation derates, 5% on cells and wires and 10% on the memories. The delays
  (clock to output and the clock tree paths) include none. The top level derates them with
  its own cell delay derates, and applies no check derate to this cell.
*/"
puts -nonewline $liberty_file $model
close $liberty_file
