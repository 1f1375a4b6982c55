set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set timing_corners {slow fast}
source $flow_dir/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# legal places, macros included, and both supplies in one piece
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set results [open $out/flow_checks.txt w]
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set listing [open $out/unconstrained.txt w]
puts $listing $unconstrained
close $listing
set endpoints 0
foreach line [split $unconstrained "\n"] {
    if {[regexp {^\s+\S+} $line]} {
        incr endpoints
    }
}
puts $results "unconstrained_endpoints $endpoints"
foreach corner $timing_corners {
    puts $results [format "setup %s %.1f" $corner [worst_slack -max -corner $corner]]
    puts $results [format "hold %s %.1f" $corner [worst_slack -min -corner $corner]]
}

# endpoints that the faster revision would miss, against the instance count its changes may touch
set near_endpoints 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_margin} {
        incr near_endpoints
    }
}
puts $results "endpoints_under_margin $near_endpoints"
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
        incr instances
    }
}
puts $results "instances $instances"
close $results
report_checks -path_delay max -group_path_count 10 > $out/routed_paths.txt
report_checks -path_delay min -group_path_count 10 > $out/routed_hold_paths.txt
