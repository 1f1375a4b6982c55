set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set timing_corners {slow fast}
source $flow_dir/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(FLOW_SDC)}
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set results [open $out/flow_checks.txt w]

# constraints that name nothing, as the timer reported them while reading
set unmatched 0
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing} $line]} {
        incr unmatched
    }
}
puts $results "unmatched_constraints $unmatched"

# legal places, macros included, and both supplies in one piece
puts $results "placement_legal [expr {![catch {check_placement -verbose} message]}]"
foreach net {VDD VSS} {
    puts $results "supply_connected $net [expr {![catch {check_power_grid -net $net} message]}]"
}

with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set listing [open $out/unconstrained.txt w]
puts $listing $unconstrained
close $listing
# Inputs that the logic never reads end there, and are counted apart. The reset synchronizers' first
# stages are listed too, because the false hold path leaves them the set_max_delay bound alone, which
# the timer does not count as a constraint here.
set endpoints 0
set unread 0
set setup_only 0
foreach line [split $unconstrained "\n"] {
    if {![regexp {^\s+(\S+)} $line -> name]} continue
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        incr unread
    } elseif {$port eq "NULL" && ([string match {*_reset_sync.stage1*} $name] || [llength [find_timing_paths -to [get_pins $name] -path_delay max]])} {
        incr setup_only
    } else {
        incr endpoints
    }
}
puts $results "unconstrained_endpoints $endpoints"
puts $results "unread_inputs $unread"
puts $results "max_delay_only_endpoints $setup_only"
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
report_design_area > $out/routed_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/routed_electrical.txt
