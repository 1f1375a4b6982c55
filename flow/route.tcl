set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set timing_corners {slow fast}
source $flow_dir/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# the map of crowded places ahead of global routing
if {[info exists ::env(CONGESTION_MAP_HOOK)]} {
    source $::env(CONGESTION_MAP_HOOK)
}

# global route, judged by its congestion map before detailed routing; it stops with an error
# if overflow is left, so no overflow reaches detailed routing
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -guide_file $out/global_route.guide
estimate_parasitics -global_routing
puts [format "global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# limits on the global routes, which read closer to extraction than placement did
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt -guide_file $out/global_route.guide
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > $out/global_route_paths.txt
puts [format "global route, repaired: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
write_db $out/global_route.odb

# Detailed route from M2 up. Router wires on M1 change the cells' own M1 around their V0 cuts, which
# the deck then finds unequal in width (V0.M1.AUX.3).
detailed_route -output_drc $out/detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Hold, limits and setup once more on extracted parasitics, which take a few ps of hold from the
# estimates. The router's own repair of a routed design comes in as a hook.
set extraction_rules $platform/rcx_patterns.rules
set routing_range {M2 M7}
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
    source $::env(ROUTED_REPAIR_HOOK)
}

# the kit has no antenna rules, which the check below confirms
set antenna_violations [check_antennas -report_file $out/antenna.txt]
puts "antenna violations: $antenna_violations"
write_db $out/detail_route.odb

# Every row is filled with plain fillers, because decap cells placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
drt::check_drc -output_file $out/route_drc.rpt

write_db $out/routed.odb
write_def $out/routed.def
write_verilog $out/routed.v
